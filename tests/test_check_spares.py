import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_spares.py"

SETTINGS = """set spare_mix {NAND2x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1}
set spare_clusters 1
set spare_register_distance 10.0
set spare_anchor {r0 5.0}
"""

COMPONENTS = """- r0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N
- r1 SDFHx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N
- se_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N
- spare_0_0 NAND2x1_ASAP7_75t_L + FIXED ( 5000 1080 ) N
- spare_0_1 INVx2_ASAP7_75t_L + FIXED ( 5500 1080 ) N
- spare_0_2 SDFHx1_ASAP7_75t_L + FIXED ( 6000 1080 ) N
- spare_0_3 TIELOx1_ASAP7_75t_L + FIXED ( 5000 1350 ) FS
- spare_0_4 TIEHIx1_ASAP7_75t_L + FIXED ( 5200 1350 ) FS
- FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 1080 ) N"""

PINS = """- clk + NET clk + DIRECTION INPUT + USE SIGNAL
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
- d + NET d + DIRECTION INPUT + USE SIGNAL"""

# the spare flip-flop sits between r0 and r1 on the chain; r0's QN also feeds r1's D
NETS = """- clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) ( spare_0_2 CLK ) + USE CLOCK
- scan_en ( PIN scan_en ) ( se_buffer A ) + USE SIGNAL
- scan_enable ( se_buffer Y ) ( r0 SE ) ( r1 SE ) ( spare_0_2 SE ) + USE SIGNAL
- scan_in[0] ( PIN scan_in[0] ) ( r0 SI ) + USE SIGNAL
- q0 ( r0 QN ) ( spare_0_2 SI ) ( r1 D ) + USE SIGNAL
- hop ( spare_0_2 QN ) ( r1 SI ) + USE SIGNAL
- scan_out[0] ( r1 QN ) ( PIN scan_out[0] ) + USE SIGNAL
- d ( PIN d ) ( r0 D ) + USE SIGNAL
- spare_0_low ( spare_0_3 L ) ( spare_0_0 A ) ( spare_0_1 A ) ( spare_0_2 D ) + USE SIGNAL
- spare_0_high ( spare_0_4 H ) ( spare_0_0 B ) + USE SIGNAL"""


def section(name, text):
    lines = [f"    {line} ;" for line in text.splitlines() if line]
    return f"{name} {len(lines)} ;\n" + "\n".join(lines) + f"\nEND {name}\n"


def layout(components=COMPONENTS, nets=NETS):
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 40000 20000 ) ;\n" + section("COMPONENTS", components) + section("PINS", PINS)
            + section("NETS", nets) + "END DESIGN\n")


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        Path(folder, "settings.tcl").write_text(SETTINGS)
        Path(folder, "tiny.def").write_text(text)
        result = subprocess.run([sys.executable, str(CHECK), "--def", f"{folder}/tiny.def", "--settings",
                                 f"{folder}/settings.tcl", "--level", "tiny", "--out", f"{folder}/report.txt"],
                                capture_output=True, text=True)
        failed = [line.split()[1] for line in Path(folder, "report.txt").read_text().splitlines() if line.startswith("FAIL")]
    return result.returncode, failed


def without(text, word):
    return "\n".join(line for line in text.splitlines() if word not in line)


def expect(text, result):
    found = run(text)
    assert found == result, f"gave {found}, expected {result}"


def test_good():
    expect(layout(), (0, []))


def test_missing_spare():
    expect(layout(without(COMPONENTS, "spare_0_1 "), NETS.replace("( spare_0_1 A ) ", "")), (1, ["count", "cluster"]))


def test_input_unconnected():
    expect(layout(nets=NETS.replace("( spare_0_0 B ) ", "")), (1, ["tied"]))


def test_input_on_functional_net():
    nets = NETS.replace("( spare_0_0 B ) ", "").replace("( r0 D )", "( r0 D ) ( spare_0_0 B )")
    expect(layout(nets=nets), (1, ["tied"]))


def test_flip_flop_off_chain():
    nets = without(NETS, "- hop").replace("( r0 QN ) ( spare_0_2 SI )", "( r0 QN ) ( r1 SI )")
    expect(layout(nets=nets.replace("( spare_0_2 D )", "( spare_0_2 D ) ( spare_0_2 SI )")), (1, ["scan"]))


def test_register_beyond_bound():
    expect(layout(COMPONENTS.replace("( 8000 2160 )", "( 30000 2160 )")), (1, ["register"]))


def test_spare_not_fixed():
    expect(layout(COMPONENTS.replace("TIELOx1_ASAP7_75t_L + FIXED", "TIELOx1_ASAP7_75t_L + PLACED")), (1, ["status"]))


def test_unparsed_net():
    expect(layout(nets=NETS.replace("- hop ( spare_0_2 QN ) ( r1 SI )", "- hop ( spare_0_2 QN ) ( r1 SI\n")),
           (1, ["layout", "scan"]))


def test_no_spares():
    nets = without(without(without(NETS, "spare_0_low"), "spare_0_high"), "- hop").replace("( spare_0_2 SI ) ", "")
    expect(layout(without(COMPONENTS, "spare_"), nets), (1, ["count", "cluster"]))


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {name}: {error}")
    sys.exit(1 if failed else 0)
