"""The kit's simulation models and the yosys elaboration that the Icarus checks share."""
import os
import subprocess

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
MACRO_SIZES = ("512x64", "64x64", "1024x64")

STDCELL = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
UDP = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_CORE = f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
MACROS = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in MACRO_SIZES]


def models(stdcell=STDCELL):
    """Standard cells (or a given copy of them), their primitives, the SRAM core and the three macros."""
    return [stdcell, UDP, SRAM_CORE] + MACROS


def elaborate(files, top, out):
    """Elaborates SystemVerilog RTL with yosys into plain Verilog (out/rtl.v) for Icarus.

    The kit cells and SRAM macros stay instances; yosys reads them from their
    Liberty, since it cannot parse the kit's simulation models.
    """
    script = (
        f"read_liberty -lib {KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib\n"
        + "".join(f"read_liberty -lib {KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib\n"
                  for size in MACRO_SIZES)
        + f"read_slang --top {top} " + " ".join(files) + "\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "opt_clean\n"
        f"write_verilog -noattr {out}/rtl.v\n"
    )
    with open(os.path.join(out, "elaborate.ys"), "w") as handle:
        handle.write(script)
    subprocess.run(["yosys", "-q", "-s", os.path.join(out, "elaborate.ys")], check=True)
    return os.path.join(out, "rtl.v")
