#!/usr/bin/env python3
"""Each reset of beam_part alone, asserted in mid-traffic, with an access in the first cycle after it."""
import argparse
import json
import os
import random
import subprocess
import sys

import kit_models

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))

from lambro_model import END, HEADER, PARTITIONS, SAMPLE, LambroModel  # noqa: E402

GATES = 3
GATE_SAMPLES = 128
RECORD_WORDS = 6
RESET_CYCLES = 12
TRIGGER_WORD = 3
SAMPLE_DEPTH = 8192

KIND = {"main": 0, "half": 1}
ALIGN = {"edge": 0, "middle": 1}
MODE = {"abort": 0, "hold": 1, "continue": 2}
TARGET = {"weight": 0, "correction": 1}

# Set 0 carries the traffic. Set 1 is read only by the last dwell, which
# shows which writes to it were taken. Weight addresses are {set, stream,
# phase} and correction entries {beam, set, row, column}.
POISON_WEIGHT = (1 << 6) | (5 << 1) | 0
POISON_CORRECTION = (0 << 5) | (1 << 2) | 1
DURING_CORRECTION = (1 << 5) | (1 << 2) | 2
FIRST_WEIGHT = (1 << 6) | (11 << 1) | 1
FIRST_CORRECTION = (1 << 5) | (1 << 2) | 0


class Run:
    """A run's program, samples and expected records, from the reference model.

    The partition sees equalized samples, so the model keeps its unity
    equalizer and takes one top beat per two partition samples. Its beams 0
    and 1 are the partition's.
    """

    def __init__(self, name, seed, flip=()):
        self.name = name
        self.rng = random.Random(seed)
        self.flip = set(flip)
        self.model = LambroModel()
        self.program = []
        self.samples = []
        self.expected = []
        self.dwells = 0

    def step(self, name, *arguments, data=0):
        fields = list(arguments) + [0] * (6 - len(arguments))
        self.program.append(f"{name} " + " ".join(str(value) for value in fields) + f" {data:012x}")

    def effect(self, target, address, data, key=None, taken=True):
        """Gives the model a write that the partition must take. A variant flips the key's outcome."""
        if taken == (key in self.flip):
            return
        for part in range(PARTITIONS):
            if target == "weight":
                self.model.weights[part][address] = data
            else:
                self.model.correction[part][address] = data

    def write(self, target, address, data, key=None):
        self.step("write", TARGET[target], address, data=data)
        self.effect(target, address, data, key)

    def setup(self):
        self.step("reset", RESET_CYCLES)
        self.step("idle", 2)
        for steering_set in (0, 1):
            for stream in range(32):
                for phase in (0, 1):
                    self.write("weight", (steering_set << 6) | (stream << 1) | phase, self.rng.getrandbits(48))
            for beam in (0, 1):
                for entry in range(4):
                    self.write("correction", (beam << 5) | (steering_set << 2) | entry, self.rng.getrandbits(32))
        self.step("idle", 4)

    def pulse(self, first, last, steering_set, dwell):
        samples = [self.rng.getrandbits(24) for _ in range(GATES * GATE_SAMPLES)]
        base = len(self.samples)
        self.samples += samples
        if first:
            self.model.gate_count = GATES
            self.model.steering_set = steering_set
        self.model.beat(True, HEADER, int(first) | int(last) << 1)
        for beat in range(GATES * GATE_SAMPLES // 2):
            self.model.beat(True, SAMPLE, samples[2 * beat] | samples[2 * beat + 1] << 24)
        self.model.beat(True, END, 0)
        self.step("pulse", int(first), int(last), steering_set, GATES, base, dwell)

    def dwell(self, label, pulses, steering_set, before_last=None):
        """before_last() adds the steps that arm a reset in the last pulse."""
        index = self.dwells
        self.dwells += 1
        start = len(self.model.outputs)
        for number in range(pulses):
            if number == pulses - 1 and before_last:
                before_last()
            self.pulse(number == 0, number == pulses - 1, steering_set, index)
        words = self.model.outputs[start:]
        if len(words) != 24 * GATES + 1 or not words[-1][1]:
            raise SystemExit(f"{self.name}: the model gave {len(words)} words for dwell {label}")
        for gate in range(GATES):
            for word in range(RECORD_WORDS):
                data = words[24 * gate + word][0]
                self.expected.append(f"{label} {index} {gate} {word} {int(gate == GATES - 1)} {data:016x}")
        return self.expected[-GATES * RECORD_WORDS:]

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "program.txt"), "w") as handle:
            handle.write("\n".join(self.program + ["end 0 0 0 0 0 0 0"]) + "\n")
        with open(os.path.join(folder, "expected.txt"), "w") as handle:
            handle.write("\n".join(self.expected) + "\n")
        # Filled to the bench's depth with unknowns, which $readmemh reads as such
        if len(self.samples) > SAMPLE_DEPTH:
            raise SystemExit(f"{self.name}: {len(self.samples)} samples, the bench holds {SAMPLE_DEPTH}")
        lines = [f"{sample:06x}" for sample in self.samples] + ["x" * 6] * (SAMPLE_DEPTH - len(self.samples))
        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def build(name, flip=()):
    """Dwell A is cut by one reset in its last pulse, dwell B uses set 0 and dwell C set 1.

    Names are KIND_ACCESS_ALIGN: the reset, the access in the first cycle
    after it, and whether the reset's first and last low samples fall on
    clk_half edges or on the main edges between them. A fourth part, blip,
    adds rst_half_n low alone at the middle edge right after a lone
    rst_main_n, which must reset nothing.
    """
    kind, access, align, *blip = name.split("_")
    if blip and (blip != ["blip"] or kind != "main" or align != "edge"):
        raise SystemExit(f"{name}: a blip follows only a rst_main_n that ends on a clk_half edge")
    run = Run(name, sum(map(ord, name)), flip)
    run.setup()
    poison_weight = run.rng.getrandbits(48)
    poison_correction = run.rng.getrandbits(32)
    during_correction = run.rng.getrandbits(32)
    first_weight = run.rng.getrandbits(48)
    first_correction = run.rng.getrandbits(32)

    if kind == "half":
        mode = "abort"
    else:
        mode = "hold" if access == "start" else "continue"

    def arm():
        run.step("cut", KIND[kind], ALIGN[align], MODE[mode], TRIGGER_WORD, RESET_CYCLES, int(bool(blip)))
        # Every port ignores writes while rst_half_n is low, and the weight port while rst_main_n is
        run.step("during", TARGET["weight"], POISON_WEIGHT, data=poison_weight)
        run.effect("weight", POISON_WEIGHT, poison_weight, "during_weight", taken=False)
        if kind == "half":
            run.step("during", TARGET["correction"], POISON_CORRECTION, data=poison_correction)
            run.effect("correction", POISON_CORRECTION, poison_correction, "during_correction", taken=False)
        else:
            run.step("during", TARGET["correction"], DURING_CORRECTION, data=during_correction)
            run.effect("correction", DURING_CORRECTION, during_correction, "during_correction")
        if mode == "continue":
            run.step("after", TARGET[access], FIRST_WEIGHT, data=first_weight)
            run.effect("weight", FIRST_WEIGHT, first_weight, "first_write")

    run.dwell("A", 2, 0, before_last=arm)
    if mode == "abort" and access == "weight":
        run.write("weight", FIRST_WEIGHT, first_weight, "first_write")
    if mode == "abort" and access == "correction":
        run.write("correction", FIRST_CORRECTION, first_correction, "first_write")
    if access != "start":
        run.step("idle", 4)
    run.dwell("B", 2, 0)
    run.step("idle", 4)
    final = run.dwell("C", 1, 1)
    return run, final


RUNS = [f"{kind}_{access}_{align}"
        for kind, accesses in (("half", ("start", "weight", "correction")), ("main", ("start", "weight")))
        for access in accesses for align in ("edge", "middle")] + ["main_weight_edge_blip"]


def prepare(name, folder):
    """Each write that dwell C must show, or must not, has to change its records."""
    run, final = build(name)
    keys = ["during_weight", "during_correction"] + (["first_write"] if "_start_" not in name else [])
    for key in keys:
        _, other = build(name, flip=[key])
        if other == final:
            raise SystemExit(f"{name}: dwell C does not tell whether the write '{key}' was taken")
    run.write_files(folder)


def simulate(name, rtl, out):
    folder = os.path.join(out, name)
    prepare(name, folder)
    design = json.load(open(os.path.join(root, "designs", "beam_part.json")))
    files = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    bench = os.path.join(root, "tests", "reset", "reset_alone_tb.sv")
    # The kit's models give "sorry" lines for their timing checks, so they go to a log
    with open(os.path.join(folder, "iverilog.log"), "w") as log:
        compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", os.path.join(folder, "sim"),
                                   "-s", "reset_alone_tb", bench] + files + kit_models.models(), stderr=log)
    if compiled.returncode != 0:
        print(open(os.path.join(folder, "iverilog.log")).read(), end="")
        print(f"RESET FAIL {name}: the bench does not compile")
        return False
    try:
        result = subprocess.run(["vvp", "-n", os.path.join(folder, "sim"), f"+run={name}", f"+folder={folder}"],
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print(f"RESET FAIL {name}: the simulation ran out of time")
        return False
    with open(os.path.join(folder, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    print(f"-- {name}")
    print(result.stdout, end="")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("RESET ")]
    if result.returncode != 0 or len(verdicts) != 1:
        print(f"RESET FAIL {name}: the simulation gave {len(verdicts)} verdicts and exit {result.returncode}")
        return False
    return verdicts[0] == f"RESET PASS {name}"


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=os.path.join(root, "rtl"))
parser.add_argument("--out", default=os.path.join(root, "build", "reset_alone"))
parser.add_argument("--runs", default=",".join(RUNS))
arguments = parser.parse_args()

names = arguments.runs.split(",")
unknown = [name for name in names if name not in RUNS]
if unknown:
    sys.exit(f"unknown runs: {', '.join(unknown)}")
results = {name: simulate(name, os.path.abspath(arguments.rtl), os.path.abspath(arguments.out)) for name in names}
print()
for name, passed in results.items():
    print(f"{name:24s} {'pass' if passed else 'FAIL'}")
sys.exit(0 if all(results.values()) else 1)
