"""Bit-exact reference model of Lambro-DBF at its ports."""

import sys

SAMPLE, HEADER, CONFIG, END = 0, 1, 2, 3

STREAMS = 32
PARTITIONS = 4
LANES = 1
PART_BEAMS = 2 * LANES
BEAMS = PARTITIONS * PART_BEAMS
MAX_PULSES = 16
MAX_ABANDONED = 15
MASK32 = 0xFFFFFFFF
UNITY_EQ = 0x400


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def unpack12(word):
    return signed(word, 12), signed(word >> 12, 12)


def unpack16(word):
    return signed(word, 16), signed(word >> 16, 16)


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def equalize(coefficient, sample):
    re, im = cmul(unpack12(coefficient), unpack12(sample))
    return (sat(round_shift(re, 10), -2048, 2047),
            sat(round_shift(im, 10), -2048, 2047))


def average(total):
    return sat(round_shift(total, 15), -32768, 32767)


def correct(c0, c1, qh, qv):
    a = cmul(unpack16(c0), qh)
    b = cmul(unpack16(c1), qv)
    return (sat(round_shift(a[0] + b[0], 16), -8191, 8191),
            sat(round_shift(a[1] + b[1], 16), -8191, 8191))


def conj_product(a, b):
    """a times the conjugate of b."""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def pack32(high, low):
    return ((high & MASK32) << 32) | (low & MASK32)


class ModelError(Exception):
    pass


class Dwell:
    def __init__(self, gates, steering_set):
        self.gates = gates
        self.steering_set = steering_set
        self.pulses = 0
        self.forced = False
        # per gate and beam: PH, PV, X re, X im, R re, R im
        self.sums = [[[0] * 6 for _ in range(BEAMS)] for _ in range(gates)]
        self.previous = [[None] * BEAMS for _ in range(gates)]


class Pulse:
    def __init__(self, dwell, gates, last):
        self.dwell = dwell
        self.gates = gates
        self.last = last
        self.index = 0


class LambroModel:
    """Feed beats with beat(), idle() and reset(); words collect in outputs."""

    def __init__(self):
        self.outputs = []
        # memories keep their contents over reset and start unknown
        self.weights = [[None] * 512 for _ in range(PARTITIONS)]
        self.correction = [[None] * 128 for _ in range(PARTITIONS)]
        self.reset()

    def reset(self):
        self.equalizer = [UNITY_EQ] * STREAMS
        self.gate_count = 128
        self.steering_set = 0
        self.state = "idle"
        self.dwell = None
        self.pulse = None
        self.closing = None
        self.packet = None
        self.closed = 0
        self.dropped = 0
        self.protocol_errors = 0
        self.config_errors = 0
        self.abandoned = 0

    # counters

    def _protocol_error(self):
        self.protocol_errors = min(255, self.protocol_errors + 1)

    def _config_error(self):
        self.config_errors = min(255, self.config_errors + 1)

    # input side

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.beat(False, 0, 0)

    def beat(self, valid, beat_type, data):
        if self.state == "pulse":
            # dropped pulse ends at its end beat
            if valid and beat_type == END and self.pulse.dwell is None:
                self.state = "idle"
                self.pulse = None
                return
            if valid and beat_type == SAMPLE:
                self._sample(data)
            else:
                self._protocol_error()
                self._sample(0)
            return
        if not valid:
            return

        if self.state == "wait_end":
            self.state = "idle"
            if beat_type != END:
                self._protocol_error()
            self._send_records()
            if beat_type == END:
                return
        elif self.state == "packet":
            if beat_type == CONFIG:
                self._write(data)
                return
            self.state = "idle"
            self.packet = None
            if beat_type == END:
                return
            self._protocol_error()

        if beat_type == CONFIG:
            self.packet = {"target": (data >> 46) & 3,
                           "mask": (data >> 40) & 0xF,
                           "address": data & 0x1FF}
            self.state = "packet"
        elif beat_type == HEADER:
            self._start_pulse(bool(data & 1), bool(data & 2))
        else:
            self._protocol_error()

    def finish(self):
        """Send what a closed dwell still holds when the input stops."""
        if self.state == "wait_end":
            self.state = "idle"
            self._send_records()
        return self.outputs

    # configuration

    def _write(self, data):
        target = self.packet["target"]
        mask = self.packet["mask"]
        address = self.packet["address"]
        self.packet["address"] += 1

        if target == 0:
            if address < STREAMS:
                self.equalizer[address] = data & 0xFFFFFF
            elif address == 32:
                gates = data & 0xFF
                if 1 <= gates <= 128:
                    self.gate_count = gates
                else:
                    self._config_error()
            elif address == 33:
                self.steering_set = data & 7
            else:
                self._config_error()
        elif target == 1 and address < 512:
            for part in range(PARTITIONS):
                if mask >> part & 1:
                    self.weights[part][address] = data & ((1 << 48) - 1)
        elif target == 2 and address < 128:
            for part in range(PARTITIONS):
                if mask >> part & 1:
                    self.correction[part][address] = data & MASK32
        else:
            self._config_error()

    # pulses

    def _start_pulse(self, first, last):
        if first:
            if self.dwell is not None:
                self._protocol_error()
                self.abandoned = min(MAX_ABANDONED, self.abandoned + 1)
            self.dwell = Dwell(self.gate_count, self.steering_set)
        elif self.dwell is None:
            self.dropped = min(255, self.dropped + 1)
            self.pulse = Pulse(None, self.gate_count, False)
            self.state = "pulse"
            return

        dwell = self.dwell
        dwell.pulses += 1
        if dwell.pulses == MAX_PULSES and not last:
            dwell.forced = True
            last = True
        self.pulse = Pulse(dwell, dwell.gates, last)
        self.pulse_weights = self._weight_table(dwell.steering_set)
        self.pulse_correction = self._correction_table(dwell.steering_set)
        self.pulse_equalizer = list(self.equalizer)
        self.snapshot = [None] * STREAMS
        self.gate_sums = [[0, 0, 0, 0] for _ in range(BEAMS)]
        self.state = "pulse"

    def _weight_table(self, steering_set):
        table = []
        for beam in range(BEAMS):
            part, local = divmod(beam, PART_BEAMS)
            lane, phase = divmod(local, 2)
            row = []
            for stream in range(STREAMS):
                word = self.weights[part][(steering_set << 6) | (stream << 1) | phase]
                if word is None:
                    raise ModelError("weight of beam %d stream %d set %d read before written"
                                     % (beam, stream, steering_set))
                row.append(unpack12(word >> (24 * lane)))
            table.append(row)
        return table

    def _correction_table(self, steering_set):
        table = []
        for beam in range(BEAMS):
            part, local = divmod(beam, PART_BEAMS)
            entries = []
            for index in range(4):
                word = self.correction[part][(local << 5) | (steering_set << 2) | index]
                if word is None:
                    raise ModelError("correction of beam %d set %d read before written"
                                     % (beam, steering_set))
                entries.append(word)
            table.append(entries)
        return table

    def _sample(self, data):
        pulse = self.pulse
        index = pulse.index
        pulse.index += 1

        if pulse.dwell is not None:
            pair = index % 16
            self.snapshot[2 * pair] = equalize(self.pulse_equalizer[2 * pair], data)
            self.snapshot[2 * pair + 1] = equalize(self.pulse_equalizer[2 * pair + 1], data >> 24)
            if pair == 15:
                self._beamform()
                if index % 64 == 63:
                    self._finish_gate(index // 64)

        if pulse.index == 64 * pulse.gates:
            self.state = "wait_end"
            if pulse.dwell is not None and pulse.last:
                self.closing = pulse.dwell
                self.dwell = None
            self.pulse = None

    def _beamform(self):
        for beam in range(BEAMS):
            weights = self.pulse_weights[beam]
            sums = self.gate_sums[beam]
            for stream in range(STREAMS):
                w = weights[stream]
                e = self.snapshot[stream]
                offset = 0 if stream < 16 else 2
                sums[offset] += w[0] * e[0] - w[1] * e[1]
                sums[offset + 1] += w[0] * e[1] + w[1] * e[0]

    def _finish_gate(self, gate):
        dwell = self.pulse.dwell
        first_pulse = dwell.pulses == 1
        for beam in range(BEAMS):
            a = self.gate_sums[beam]
            qh = (average(a[0]), average(a[1]))
            qv = (average(a[2]), average(a[3]))
            c = self.pulse_correction[beam]
            h = correct(c[0], c[1], qh, qv)
            v = correct(c[2], c[3], qh, qv)

            sums = dwell.sums[gate][beam]
            sums[0] += h[0] * h[0] + h[1] * h[1]
            sums[1] += v[0] * v[0] + v[1] * v[1]
            x = conj_product(h, v)
            sums[2] += x[0]
            sums[3] += x[1]
            if not first_pulse:
                r = conj_product(h, dwell.previous[gate][beam])
                sums[4] += r[0]
                sums[5] += r[1]
            dwell.previous[gate][beam] = h
        self.gate_sums = [[0, 0, 0, 0] for _ in range(BEAMS)]

    # output side

    def _send_records(self):
        dwell = self.closing
        self.closing = None
        if dwell is None:
            return
        for gate in range(dwell.gates):
            for beam in range(BEAMS):
                s = dwell.sums[gate][beam]
                self.outputs.append((pack32(s[1], s[0]), False))
                self.outputs.append((pack32(s[3], s[2]), False))
                self.outputs.append((pack32(s[5], s[4]), False))

        self.closed = (self.closed + 1) & 0xFF
        status = (self.closed
                  | dwell.pulses << 8
                  | int(dwell.forced) << 16
                  | self.abandoned << 20
                  | (dwell.gates & 0xFF) << 24
                  | dwell.steering_set << 32
                  | self.dropped << 40
                  | self.protocol_errors << 48
                  | self.config_errors << 56)
        self.outputs.append((status, True))
        self.dropped = 0
        self.protocol_errors = 0
        self.config_errors = 0
        self.abandoned = 0


def run(events):
    """Events are ("beat", type, data), ("idle", cycles), ("reset",) and
    ("wait", words); returns the list of (data, last) words."""
    model = LambroModel()
    for event in events:
        kind = event[0]
        if kind == "beat":
            model.beat(True, event[1], event[2])
        elif kind == "idle":
            model.idle(event[1])
        elif kind == "reset":
            model.reset()
        elif kind == "wait":
            pass
        else:
            raise ModelError("unknown event %r" % (kind,))
    return model.finish()


if __name__ == "__main__":
    sys.exit("import this module, or run tests/cases/gen_cases.py")
