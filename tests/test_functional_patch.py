import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))

import functional_patch  # noqa: E402

LIBERTY = """
library (cells) {
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A) + (B)"; }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (BUFx2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(A)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

HEAD = """module top (clk, a, b, c, y, z);
 input clk;
 input a;
 input b;
 input c;
 output y;
 output z;
"""

# the old netlist after layout: a buffer on the shared net, the changed register and one left alone
OLD = HEAD + """ AND2x2_ASAP7_75t_L _1_ (.A(a), .B(b), .Y(n1));
 BUFx2_ASAP7_75t_L _2_ (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_L \\r1$_DFF_P_  (.CLK(clk), .D(n2), .QN(y));
 AND2x2_ASAP7_75t_L _3_ (.A(b), .B(c), .Y(n3));
 DFFHQNx1_ASAP7_75t_L \\r2$_DFF_P_  (.CLK(clk), .D(n3), .QN(z));
endmodule
"""

# the new rtl ORs a and b into r1; r2 keeps its function under another gate's name
NEW = HEAD + """ OR2x2_ASAP7_75t_L _7_ (.A(a), .B(b), .Y(m1));
 DFFHQNx1_ASAP7_75t_L \\r1$_DFF_P_  (.CLK(clk), .D(m1), .QN(y));
 AND2x2_ASAP7_75t_L _8_ (.A(c), .B(b), .Y(m3));
 DFFHQNx1_ASAP7_75t_L \\r2$_DFF_P_  (.CLK(clk), .D(m3), .QN(z));
endmodule
"""


def run_patch(tmp_path, old, new):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "old.v").write_text(old)
    (tmp_path / "new.v").write_text(new)
    sys.argv = ["functional_patch", "--old", str(tmp_path / "old.v"), "--new", str(tmp_path / "new.v"),
                "--liberty", str(tmp_path / "cells.lib"), "--prefix", "eco", "--out", str(tmp_path / "edits.txt"),
                "--report", str(tmp_path / "report.txt")]
    functional_patch.main()
    edits = [line.split() for line in (tmp_path / "edits.txt").read_text().splitlines()]
    return edits, (tmp_path / "report.txt").read_text()


def test_patch_replaces_the_changed_cone_only(tmp_path):
    edits, report = run_patch(tmp_path, OLD, NEW)
    assert "changed ends: 1" in report
    assert "changed r1$_DFF_P_ D" in report
    assert ["{cell}", "{eco_cell_0}", "{OR2x2_ASAP7_75t_L}"] in edits
    assert ["{remove}", "{_1_}"] in edits
    assert not any(edit[0] == "{remove}" and edit[1] in ("{_2_}", "{_3_}") for edit in edits)
    assert "cells added: 1" in report
    assert "cells removed: 1" in report


def test_equal_netlists_give_no_patch(tmp_path):
    with pytest.raises(SystemExit, match="nothing to patch"):
        run_patch(tmp_path, OLD, OLD)


def test_new_register_is_refused(tmp_path):
    extra = NEW.replace("endmodule", " DFFHQNx1_ASAP7_75t_L \\r3$_DFF_P_  (.CLK(clk), .D(a), .QN());\nendmodule")
    with pytest.raises(SystemExit, match="not in the old one"):
        run_patch(tmp_path, OLD, extra)


def test_wrong_copy_fails_the_final_check(tmp_path, monkeypatch):
    # a copy that wires the first input to the wrong net must be caught by the simulation after patching
    original = functional_patch.Patch.net_for

    def miswired(self, net, avoid):
        return "c" if net == "a" else original(self, net, avoid)

    monkeypatch.setattr(functional_patch.Patch, "net_for", miswired)
    with pytest.raises(SystemExit, match="still differ after patching"):
        run_patch(tmp_path, OLD, NEW)
