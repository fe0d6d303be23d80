#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from lambro_model import (CONFIG, END, HEADER, SAMPLE, LambroModel, ModelError,  # noqa: E402
                          average, correct, equalize, round_shift)

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print("FAIL %s: expected %r, got %r" % (name, expected, got))


def c24(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def c32(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# rounding, halves go up
check("round 1.5", round_shift(1536, 10), 2)
check("round -1.5", round_shift(-1536, 10), -1)
check("round -0.5", round_shift(-512, 10), 0)
check("round just under -0.5", round_shift(-513, 10), -1)
check("round just under 0.5", round_shift(511, 10), 0)

# equalizer
check("eq unity", equalize(0x400, c24(-2048, 2047)), (-2048, 2047))
check("eq unity rounds nothing", equalize(0x400, c24(-1, 1)), (-1, 1))
check("eq half", equalize(c24(0x200, 0), c24(3, -3)), (2, -1))
check("eq clamps high", equalize(c24(2047, 2047), c24(2047, 2047)), (0, 2047))
check("eq -2 times -2048", equalize(c24(-2048, 0), c24(-2048, 0)), (2047, 0))
check("eq clamps low", equalize(c24(-2048, 0), c24(2047, 0)), (-2048, 0))
check("eq j", equalize(c24(0, 0x400), c24(100, 7)), (-7, 100))

# averager: round(A, 15) never reaches the clamp from 31 bits
check("average top", average(1 << 29), 16384)
check("average -0.5", average(-(1 << 14)), 0)
check("average rounding", average(3 * (1 << 14)), 2)

# correction: unity is 16'h4000 with 14 fraction bits, so H' = q / 4
check("correct unity", correct(c32(0x4000, 0), 0, (100, -100), (5, 5)), (25, -25))
check("correct V column", correct(0, c32(0, 0x4000), (0, 0), (40, 8)), (-2, 10))
check("correct clamps symmetric",
      correct(c32(32767, 0), c32(32767, 0), (32767, -32768), (32767, -32768)),
      (8191, -8191))


# one beam end to end

def small_dwell(pulses, part=0, phase=0):
    model = LambroModel()

    def packet(target, address, items, mask=0xF):
        model.beat(True, CONFIG, (target << 46) | (mask << 40) | address)
        for item in items:
            model.beat(True, CONFIG, item)
        model.beat(True, END, 0)

    # weight 1024 on streams 0 and 16 only, unity matrices; bits 47:24 of
    # the weights and the entries of beams 2 and 3 must not matter
    weights = [c24(1000, -7) << 24] * 64
    weights[phase] |= c24(1024, 0)
    weights[32 + phase] |= c24(1024, 0)
    packet(1, 0, weights, mask=1 << part)
    packet(1, 0, [0] * 64, mask=0xF & ~(1 << part))
    packet(2, 0, [c32(0x1234, -0x4321)] * 128)
    for beam in range(2):
        packet(2, beam << 5, [c32(0x4000, 0), 0, 0, c32(0x4000, 0)])
    packet(0, 32, [1])

    # stream 0 is 1024, stream 16 is 512j
    for n in range(pulses):
        model.beat(True, HEADER, int(n == 0) | int(n == pulses - 1) << 1)
        for index in range(64):
            pair = index % 16
            data = c24(1024, 0) if pair == 0 else c24(0, 512) if pair == 8 else 0
            model.beat(True, SAMPLE, data)
        model.beat(True, END, 0)
    return model.finish()


# qH = 128, qV = 64j, H' = 32, V' = 16j
words = small_dwell(1)
check("records and status", len(words), 25)
check("word 0", words[0], (256 << 32 | 1024, False))
check("word 1", words[1], (0xFFFFFE00 << 32, False))
check("word 2", words[2], (0, False))
check("other beams", set(words[3:24]), {(0, False)})
check("status one pulse", words[24], (0x0000000001000101, True))

words = small_dwell(2)
check("two pulses power", words[0], (512 << 32 | 2048, False))
check("two pulses lag", words[2], (1024, False))
check("status two pulses", words[24], (0x0000000001000201, True))

# beam 2p + b is phase b of partition p
words = small_dwell(1, part=2, phase=1)
check("beam 5 power", words[15], (256 << 32 | 1024, False))
check("beams other than 5", set(words[:15] + words[18:24]), {(0, False)})


# status counters and dwell rules

def status_after(beats, gates=1):
    model = LambroModel()
    model.beat(True, CONFIG, (1 << 46) | (0xF << 40))
    for _ in range(64):
        model.beat(True, CONFIG, 0)
    model.beat(True, END, 0)
    model.beat(True, CONFIG, (2 << 46) | (0xF << 40))
    for _ in range(128):
        model.beat(True, CONFIG, 0)
    model.beat(True, END, 0)
    model.beat(True, CONFIG, 32)
    model.beat(True, CONFIG, gates)
    model.beat(True, END, 0)
    for beat in beats:
        if beat is None:
            model.idle()
        elif beat == "reset":
            model.reset()
        else:
            model.beat(True, *beat)
    return [word for word in model.finish() if word[1]]


def pulse(first, last, gates=1):
    return [(HEADER, int(first) | int(last) << 1)] + [(SAMPLE, 0)] * (64 * gates) + [(END, 0)]


check("gate count reads 0x80", status_after(pulse(1, 1, 128), 128)[0][0] >> 24 & 0xFF, 0x80)

beats = pulse(0, 1) + pulse(1, 0) + pulse(0, 1)
check("dropped outside a dwell", status_after(beats)[0][0] >> 40 & 0xFF, 1)

beats = pulse(1, 0) + pulse(1, 1)
status = status_after(beats)
check("abandoned dwell sends nothing", len(status), 1)
check("abandon is a protocol error", status[0][0] >> 48 & 0xFF, 1)


# abandoned dwells, status bits 23:20

def abandoned(word):
    return word[0] >> 20 & 0xF


status = status_after(pulse(1, 1) + pulse(1, 0) + pulse(0, 1))
check("no abandon", [abandoned(word) for word in status], [0, 0])
check("bits 19:17 zero", status[0][0] >> 17 & 7, 0)

status = status_after(pulse(1, 0) + pulse(1, 1) + pulse(1, 1))
check("one abandon", [abandoned(word) for word in status], [1, 0])
check("one abandon, other fields", status[0][0] & 0xFFFFFFFF, 0x01100101)

for count in (14, 15, 16, 17):
    status = status_after(pulse(1, 0) * count + pulse(1, 1))
    check("%d abandons" % count, abandoned(status[0]), min(count, 15))
    check("%d abandons, protocol errors" % count, status[0][0] >> 48 & 0xFF, count)
    check("%d abandons, gate count" % count, status[0][0] >> 24 & 0xFF, 1)

beats = pulse(1, 0)
for _ in range(14):
    beats += pulse(0, 0)
status = status_after(beats + pulse(1, 0) + pulse(0, 1))
check("abandon as 16th pulse", abandoned(status[0]), 1)
check("abandon as 16th pulse, pulses and limit", status[0][0] >> 8 & 0x1FF, 2)
check("abandon as 16th pulse, protocol errors", status[0][0] >> 48 & 0xFF, 1)

beats = pulse(1, 0) + pulse(1, 0) + pulse(0, 1) + pulse(1, 0) + pulse(1, 1)
status = status_after(beats)
check("abandon after a status word", [abandoned(word) for word in status], [1, 1])

gates_one = [(CONFIG, 32), (CONFIG, 1), (END, 0)]
status = status_after(pulse(1, 1) + pulse(1, 0) + pulse(1, 0) + ["reset"] + gates_one + pulse(1, 1))
check("reset clears abandons", [abandoned(word) for word in status], [0, 0])
check("reset clears the dwell count", status[1][0] & 0xFF, 1)

status = status_after(pulse(1, 0) + pulse(1, 0) + ["reset"] + gates_one + pulse(1, 0) + pulse(1, 1))
check("open dwell at reset not abandoned", abandoned(status[0]), 1)

beats = pulse(1, 0) + [(CONFIG, 32), (CONFIG, 0), (END, 0), (CONFIG, 32), (CONFIG, 129), (END, 0),
                       (CONFIG, 3 << 46), (CONFIG, 0), (END, 0), (CONFIG, 34), (CONFIG, 0),
                       (END, 0)] + pulse(0, 1)
check("configuration errors", status_after(beats)[0][0] >> 56, 4)

inside = pulse(1, 1)
inside[3] = (CONFIG, 0)
inside[4] = None
inside[5] = (END, 0)
inside[6] = (HEADER, 1)
beats = [(END, 0), (SAMPLE, 0)] + inside
check("protocol errors", status_after(beats)[0][0] >> 48 & 0xFF, 6)

beats = pulse(1, 0)[:-1] + pulse(0, 1)
check("missing end beat", status_after(beats)[0][0] >> 48 & 0xFF, 1)

beats = []
for n in range(17):
    beats += pulse(n == 0, False)
status = status_after(beats + pulse(1, 1))
check("closed at 16 pulses", status[0][0] >> 8 & 0x1FF, 0x110)
check("17th pulse dropped", status[1][0] >> 40 & 0xFF, 1)
check("dwell count", [word[0] & 0xFF for word in status], [1, 2])

beats = []
for n in range(16):
    beats += pulse(n == 0, n == 15)
check("last bit on the 16th header", status_after(beats)[0][0] >> 8 & 0x1FF, 0x010)

# A dropped pulse ends at its end beat, however long the gate count register
# would have it, and at that length if its end beat is missing
gates_three = [(CONFIG, 32), (CONFIG, 3), (END, 0)]
beats = pulse(1, 0) + gates_three
for _ in range(16):
    beats += pulse(0, 0)
status = status_after(beats + pulse(1, 1, 3))
check("short 17th pulse, dwells", len(status), 2)
check("short 17th pulse, next dwell", status[1][0], 0x0000010003000102)

status = status_after(pulse(0, 0) + gates_three + pulse(1, 1, 3), 128)
check("dropped at reset gate count", status[0][0] >> 40, 1)

beats = [(HEADER, 0)] + [(SAMPLE, 0)] * 5 + [(HEADER, 1)] + [(SAMPLE, 0)] * 5 + [(END, 0)]
status = status_after(beats + pulse(1, 1))
check("header inside a dropped pulse, counts", status[0][0] >> 40, 0x0101)
check("header inside a dropped pulse abandons nothing", abandoned(status[0]), 0)

beats = [(HEADER, 0)] + [(SAMPLE, 0)] * 67 + [(END, 0)]
status = status_after(beats + pulse(1, 1))
check("dropped pulse without its end beat", status[0][0] >> 40, 0x0501)

model = LambroModel()
try:
    model.beat(True, HEADER, 3)
    failures.append("unwritten weights")
    print("FAIL unwritten weights: no error raised")
except ModelError:
    pass

model = LambroModel()
model.beat(True, CONFIG, 0)
model.beat(True, CONFIG, c24(5, 5))
model.beat(True, END, 0)
model.beat(True, CONFIG, 32)
model.beat(True, CONFIG, 9)
model.beat(True, CONFIG, 6)
model.beat(True, END, 0)
model.reset()
check("reset values", (model.equalizer[0], model.gate_count, model.steering_set), (0x400, 128, 0))

if failures:
    print("%d model checks failed" % len(failures))
    sys.exit(1)
print("model checks passed")
