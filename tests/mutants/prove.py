#!/usr/bin/env python3
"""Proves that a surviving mutant of the RTL changes no output that doc/interface.rst defines.

We write the mutant as a copy of the RTL and flatten the module that holds it
twice, from rtl/ (orig) and from the copy (mutant). A bench of our own
(tests/mutants/BENCH.sv) drives both with the same legal inputs, and
SymbiYosys proves by induction that their outputs never differ.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
here = os.path.join(root, "tests", "mutants")
sys.path.insert(0, os.path.join(root, "scripts"))
import kit_models  # noqa: E402

# Registers of the weight reads and lanes, which run on after the pulse in the
# mutants that keep u_control.running high
WEIGHT_READS = ["u_control.running", "u_control.phase", "u_control.read_count", "u_control.steer_valid",
                "u_control.steer_odd", "u_control.steer_first", "u_weights.select", "u_weights.address",
                "u_weights.weight"] + [f"g_lane[0].u_lane.{name}" for name in (
                    "product_rr", "product_ii", "product_ri", "product_ir", "term_re", "term_im",
                    "even_re", "even_im", "odd_re", "odd_im")]
SEQUENCER_PROBES = {name: f"u_control.{name}" for name in (
    "running", "phase", "read_count", "active", "sample_count", "pulse_gates", "gates_main", "start_half",
    "main_reset_seen",
    "steer_valid", "steer_odd", "steer_first", "strobe", "capture")}
WEIGHT_READ_PROBES = SEQUENCER_PROBES | {name: f"g_lane[0].u_lane.{name}" for name in (
    "even_re", "even_im", "odd_re", "odd_im", "term_re", "term_im")}

COVARIANCE_PROBES = {"busy": "busy", "beam": "beam", "step": "step", "last_pulse": "last_pulse"}

# Each proof names the sign-off mutants it answers (level and number), the
# module that holds the change, the edits that make the mutant from the RTL
# (file, text, replacement, times found), the registers that may differ and
# so stay out of the state comparison, and the registers that the bench's
# own invariants read (probe name: register). Instances of the modules under
# "cut" are left out, their ports becoming the module's.
PROOFS = {
    "read_count": {
        "mutants": ["beam_part 1"],
        "scope": "bp_control",
        "edits": [
            ("bp_control.sv", "    logic [13:0] read_count;\n",
             "    logic [13:0] read_count;\n    logic [13:0] read_count_stored;\n\n"
             "    assign read_count = read_count_stored ^ 14'h0400;\n", 1),
            ("bp_control.sv", "read_count <= ", "read_count_stored <= ", 4),
        ],
        "differ": ["read_count", "read_count_stored"],
        "probes": {"read_count": "read_count", "read_count_stored": "read_count_stored", "running": "running",
                   "main_reset_seen": "main_reset_seen", "active": "active", "start_half": "start_half"},
        "environment": ["dbf_clocks"],
        "depth": 20,
    },
    "pulse_end_reset": {
        "mutants": ["beam_part 16"],
        "scope": "bp_control",
        "edits": [("bp_control.sv", "            pulse_end <= 1'b0;\n",
                   "            pulse_end <= active && last_sample;\n", 1)],
        "differ": ["pulse_end"],
        "probes": {"active": "active"},
        "environment": ["dbf_clocks"],
        "depth": 12,
    },
    "record_word_every_pulse": {
        "mutants": ["beam_part 105"],
        "scope": "bp_covariance",
        "bench": "record_word",
        "edits": [("bp_covariance.sv", "(busy && last_pulse && beam == WORD_BEAM && step == WORD_STEP)",
                   "(busy && (word == 0 || last_pulse) && beam == WORD_BEAM && step == WORD_STEP)", 1)],
        "differ": ["g_word[0].stored", "g_word[0].u_word_gate.u_cell.enable"],
        "probes": COVARIANCE_PROBES | {"word": "g_word[0].stored"},
        "defines": ["LOADED_AFTER=3"],
        "depth": 4,
    },
    "record_word_every_step": {
        "mutants": ["lambro_dbf 19"],
        "scope": "bp_covariance",
        "bench": "record_word",
        "edits": [("bp_covariance.sv", "(busy && last_pulse && beam == WORD_BEAM && step == WORD_STEP)",
                   "(busy && last_pulse && beam == WORD_BEAM && (word == 2 || step == WORD_STEP))", 1)],
        "differ": ["g_word[2].stored", "g_word[2].u_word_gate.u_cell.enable"],
        "probes": COVARIANCE_PROBES | {"word": "g_word[2].stored"},
        "defines": ["LOADED_AFTER=3"],
        "depth": 4,
    },
    "record_word_clock": {
        "mutants": ["beam_part 18"],
        "scope": "bp_covariance",
        "bench": "record_word",
        "edits": [("bp_covariance.sv", "        clock_gate u_word_gate (\n            .clk         (clk_half),\n",
                   "        clock_gate u_word_gate (\n            .clk         (word == 4 ? !clk_half : clk_half),\n",
                   1)],
        "differ": ["g_word[4].stored", "g_word[4].u_word_gate.u_cell.enable"],
        "probes": COVARIANCE_PROBES | {"word": "g_word[4].stored"},
        "defines": ["LOADED_AFTER=6"],
        "depth": 4,
    },
    "running_stuck": {
        "mutants": ["beam_part 23"],
        "scope": "beam_part",
        "bench": "weight_reads",
        "cut": ["bp_correct", "bp_covariance"],
        "edits": [
            ("bp_control.sv", "    logic        running;\n",
             "    logic        running;\n    logic        running_stored;\n\n    assign running = 1'b1;\n", 1),
            ("bp_control.sv", "running <= ", "running_stored <= ", 4),
        ],
        "differ": WEIGHT_READS,
        "probes": WEIGHT_READ_PROBES,
        "environment": ["dbf_clocks"],
        "depth": 20,
    },
    "running_condition": {
        "mutants": ["beam_part 98"],
        "scope": "beam_part",
        "bench": "weight_reads",
        "cut": ["bp_correct", "bp_covariance"],
        "edits": [("bp_control.sv", "            if (read_done) begin\n                running <= 1'b0;\n            end\n",
                   "", 1)],
        "differ": WEIGHT_READS,
        "probes": WEIGHT_READ_PROBES,
        "environment": ["dbf_clocks"],
        "depth": 20,
    },
    "resume_half_reset": {
        "mutants": ["beam_part 93"],
        "scope": "beam_part",
        "bench": "weight_reads",
        "cut": ["bp_correct", "bp_covariance"],
        "edits": [("bp_control.sv", "    assign resume = (rst_half_n || !half_phase) && ",
                   "    assign resume = (rst_half_n || 1'b1) && ", 1)],
        "differ": WEIGHT_READS,
        "probes": WEIGHT_READ_PROBES,
        "environment": ["dbf_clocks"],
        "depth": 20,
    },
    "correction_read_enable": {
        "mutants": ["lambro_dbf 11"],
        "scope": "beam_part",
        "cut": ["bp_lane", "bp_weights", "bp_covariance"],
        "edits": [("sram_64x64.sv", "        .A_REN       (~write),\n", "        .A_REN       (1'b1),\n", 1)],
        "differ": [f"u_correct.{name}" for name in (
            "coefficient", "product_rr", "product_ii", "product_ri", "product_ir", "row_re", "row_im")],
        "probes": SEQUENCER_PROBES | {name: f"u_correct.{name}" for name in (
            "busy", "step", "pending", "count", "stage_valid", "coefficient", "product_rr", "product_ii",
            "product_ri", "product_ir", "row_re", "row_im", "tag")} | {
            f"stage_step_{stage}": f"u_correct.stage_step[{stage}]" for stage in range(4)} | {
            name: f"u_averager.{name}" for name in (
                "add_valid", "add_v", "add_last", "add_tag", "load_result", "load_tag", "result_ready",
                "result_tag")} | {name: f"u_control.{name}" for name in (
                    "pulse_end", "capture_v", "capture_last", "capture_tag")},
        "environment": ["dbf_clocks"],
        "depth": 20,
    },
}

DESIGN = json.load(open(os.path.join(root, "designs", "lambro_dbf.json")))
FLIP_FLOPS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dlatch", "$aldff", "$aldffe")


def mutant_copy(proof, folder):
    """rtl/ with the proof's edits, each found exactly as often as stated."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(root, "rtl"), folder)
    for name, text, replacement, times in proof["edits"]:
        path = os.path.join(folder, name)
        source = open(path).read()
        if source.count(text) != times:
            sys.exit(f"{name}: '{text.strip()}' found {source.count(text)} times, not {times}; the RTL has changed")
        open(path, "w").write(source.replace(text, replacement))


def yosys(script, folder, name):
    path = os.path.join(folder, name)
    with open(path + ".ys", "w") as handle:
        handle.write(script)
    with open(path + ".log", "w") as log:
        if subprocess.run(["yosys", "-q", "-s", path + ".ys"], stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"yosys failed, see {path}.log")


def registers(module):
    """Names and widths of the module's wires that flip-flops or latches drive whole."""
    driven = set()
    for cell in module["cells"].values():
        if cell["type"] in FLIP_FLOPS:
            driven.update(cell["connections"]["Q"])
    found = {}
    seen = set()
    for name, net in sorted(module["netnames"].items()):
        bits = tuple(net["bits"])
        if name.startswith("$") or bits in seen or not set(bits) <= driven:
            continue
        seen.add(bits)
        found[name] = len(bits)
    return found


def multipliers(module):
    """The module's multipliers in source order, each as (name, place in the RTL)."""
    found = [(cell["attributes"].get("src", ""), name) for name, cell in module["cells"].items()
             if cell["type"] == "$mul"]
    return [(name, re.sub(r"^.*/", "", source)) for source, name in sorted(found)]


def safe(name):
    return re.sub(r"\W", "_", name)


def bench_include(modules, pairs, folder):
    """copies.vh: both copies, a wire for each port, and the multipliers' assumptions.

    Both copies share their inputs, except the read data of the cut-out
    memories and the products of the cut-out multipliers, which the bench or
    the assumptions below give to each copy.
    """
    ports = modules["orig"]["ports"] | modules["mutant"]["ports"]
    own = [name for name in ports if ports[name]["direction"] == "output"
           or name.endswith(".A_DOUT") or re.match(r"multiplier_\d+\.Y$", name)]
    lines = []
    for name, port in ports.items():
        width = len(port["bits"])
        # The outputs of a cut-out instance, and the products, are free
        free = port["direction"] == "input" and "." in name and not name.endswith(".A_DOUT")
        kind = "(* anyseq *) reg" if free else "wire"
        for copy in ("orig_", "mutant_") if name in own else ("",):
            if not copy or name in modules[copy[:-1]]["ports"]:
                lines.append(f"{kind} [{width - 1}:0] {copy}{safe(name)};")
    for copy in ("orig", "mutant"):
        lines.append(f"{copy} u_{copy} (")
        lines.append(",\n".join(f"    .\\{name} ({copy + '_' if name in own else ''}{safe(name)})"
                                for name in modules[copy]["ports"]))
        lines.append(");")
    # The cut-out instances' inputs, which the bench compares
    compared = [name for name, port in modules["orig"]["ports"].items() if port["direction"] == "output"
                and "." in name and ".u_macro." not in name and not name.startswith("multiplier_")]
    if compared:
        width = sum(len(ports[name]["bits"]) for name in compared)
        for copy in ("orig", "mutant"):
            lines.append(f"wire [{width - 1}:0] {copy}_compared = " + "{"
                         + ", ".join(f"{copy}_{safe(name)}" for name in compared) + "};")
    # A product may take any value, but the same in both copies when its factors are the same
    for orig, mutant in pairs:
        lines.append("always @* begin")
        lines.append(f"    if (orig_{orig}_A == mutant_{mutant}_A && orig_{orig}_B == mutant_{mutant}_B) begin")
        lines.append(f"        assume (orig_{orig}_Y == mutant_{mutant}_Y);")
        lines.append("    end")
        lines.append("end")
    with open(os.path.join(folder, "copies.vh"), "w") as handle:
        handle.write("// Written by tests/mutants/prove.py\n" + "\n".join(lines) + "\n")


def build(proof, folder):
    """proof.il: both copies flattened, with the cut-out parts, state and probes as ports."""
    liberty = "".join(f"read_liberty -lib {kit_models.KIT}/sg13g2_sram/lib/"
                      f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib\n" for size in kit_models.MACRO_SIZES)
    cut = proof.get("cut", [])
    script = ""
    for copy, rtl in (("orig", os.path.join(root, "rtl")), ("mutant", os.path.join(folder, "rtl"))):
        files = " ".join(os.path.join(rtl, os.path.basename(name)) for name in DESIGN["files"])
        boxes = "".join(f" --blackboxed-module {module}" for module in cut)
        script += (liberty + f"read_verilog -sv {here}/cells.v\n"
                   f"read_slang{boxes} --top {proof['scope']} {files}\n"
                   f"hierarchy -top {proof['scope']}\n"
                   "proc\nmemory_map\nflatten\n"
                   "expose -evert t:RM_*" + "".join(f" t:{module}" for module in cut) + "\n"
                   "rename -enumerate -pattern multiplier_% t:$mul\n"
                   f"rename {proof['scope']} {copy}\ndesign -stash {copy}\n")
    script += ("design -copy-from orig -as orig orig\ndesign -copy-from mutant -as mutant mutant\n"
               f"write_json {folder}/copies.json\nwrite_rtlil {folder}/copies.il\n")
    yosys(script, folder, "copies")

    modules = json.load(open(os.path.join(folder, "copies.json")))["modules"]
    found = {copy: registers(modules[copy]) for copy in ("orig", "mutant")}
    state = [name for name, width in found["orig"].items()
             if found["mutant"].get(name) == width and name not in proof["differ"]]
    with open(os.path.join(folder, "state.txt"), "w") as handle:
        handle.write("".join(f"{name} {found['orig'][name]}\n" for name in state))
    products = {copy: multipliers(modules[copy]) for copy in ("orig", "mutant")}
    if [place for _, place in products["orig"]] != [place for _, place in products["mutant"]]:
        sys.exit("the two copies' multipliers do not pair up")
    pairs = [(orig, mutant) for (orig, _), (mutant, _) in zip(products["orig"], products["mutant"])]

    script = f"read_rtlil {folder}/copies.il\n"
    for copy in ("orig", "mutant"):
        script += f"expose -evert {copy}/t:$mul\ncd {copy}\n"
        if state:
            script += f"add -output state {sum(found['orig'][name] for name in state)}\n"
            script += "connect -set state " + ",".join("\\" + name for name in state) + "\n"
        for probe, name in proof["probes"].items():
            if name in found[copy]:
                script += f"add -output probe_{probe} {found[copy][name]}\n"
                script += f"connect -set probe_{probe} \\{name}\n"
        script += "cd ..\n"
    script += f"write_rtlil {folder}/proof.il\nwrite_json {folder}/proof.json\n"
    yosys(script, folder, "proof")
    bench_include(json.load(open(os.path.join(folder, "proof.json")))["modules"],
                  [(safe(orig), safe(mutant)) for orig, mutant in pairs], folder)
    return len(state), sum(found["orig"][name] for name in state)


def prove(proof, folder, defines, bmc):
    """Runs SymbiYosys; returns its status and the failed assertions' places."""
    name = proof["bench"]
    defines = "".join(f" -D{define}" for define in proof.get("defines", []) + defines)
    mode = f"mode bmc\ndepth {bmc}" if bmc else f"mode prove\ndepth {proof['depth']}"
    # A difference far from reset is found much sooner by ABC than by an SMT solver
    engine = "abc bmc3" if bmc else "smtbmc yices"
    # Modules of the top that the bench uses as they stand
    files = " ".join(os.path.join(root, name) for name in DESIGN["files"])
    environment = "".join(f"read_verilog -sv {here}/cells.v\nread_slang --top {module} {files}\n"
                          f"hierarchy -top {module}\nproc\nflatten\ndesign -stash {module}\n"
                          for module in proof.get("environment", []))
    copies = "".join(f"design -copy-from {module} -as {module} {module}\n" for module in proof.get("environment", []))
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(f"""[options]
{mode}
multiclock on

[engines]
{engine}

[script]
{environment}read_rtlil proof.il
{copies}read_verilog -sv -formal -I{folder} -I{here}{defines} {name}.sv
hierarchy -top proof
proc
flatten
setundef -zero -init
prep -top proof

[files]
{folder}/proof.il
{here}/{name}.sv
""")
    with open(os.path.join(folder, "sby.log"), "w") as log:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    path = os.path.join(folder, "proof", "status")
    status = open(path).read().split()[0] if os.path.exists(path) else "ERROR"
    log = open(os.path.join(folder, "sby.log")).read()
    failed = sorted(set(re.findall(r"failed assertion \S+ at (\S+?)\.\d+-", log)))
    return status, failed


parser = argparse.ArgumentParser()
parser.add_argument("names", nargs="*", default=list(PROOFS))
parser.add_argument("--out", default=os.path.join(root, "build", "mutants"))
parser.add_argument("--define", action="append", default=[], help="a define for the proof's bench")
parser.add_argument("--bmc", type=int, help="only search this many steps for a difference")
parser.add_argument("--list", action="store_true", help="print the proofs' names")
arguments = parser.parse_args()
if arguments.list:
    print(" ".join(PROOFS))
    sys.exit(0)

unproved = []
for name in arguments.names:
    proof = {"bench": name} | PROOFS[name]
    folder = os.path.abspath(os.path.join(arguments.out, name))
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    mutant_copy(proof, os.path.join(folder, "rtl"))
    count, bits = build(proof, folder)
    status, failed = prove(proof, folder, arguments.define, arguments.bmc)
    verdict = "proved equivalent" if status == "PASS" else f"NOT PROVED ({status}, see {folder}/sby.log)"
    print(f"{name} ({', '.join(proof['mutants'])}): {verdict}, {count} registers ({bits} bits) compared, "
          f"{time.time() - started:.0f} s")
    for place in failed:
        file, line = place.split(":")
        print(f"    failed: {place}: {open(os.path.join(here, file)).readlines()[int(line) - 1].strip()}")
    if status != "PASS":
        unproved.append(name)

if unproved:
    print("MUTANTS NOT PROVED: " + " ".join(unproved))
    sys.exit(1)
print("MUTANTS PROVED: " + " ".join(arguments.names))
