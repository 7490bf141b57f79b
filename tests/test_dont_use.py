"""The don't-use check passes a netlist of allowed cells and fails a barred one."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_dont_use.py"
KIT = "export DONT_USE_CELLS          = *x1p*_ASAP7* *xp*_ASAP7*\nexport DONT_USE_CELLS          += SDF* ICG*\n"
NETLIST = """module sbb (a, y);
 NAND2x1_ASAP7_75t_R u1 (.A(a), .B(a), .Y(n1));
 SDFHx1_ASAP7_75t_L r1 (.D(n1), .QN(y));
 ICGx1_ASAP7_75t_R g1 (.ENA(a));
 FILLERxp5_ASAP7_75t_R f1 ();
endmodule
"""


def run(tmp_path, netlist, kit=KIT):
    (tmp_path / "config.mk").write_text(kit)
    (tmp_path / "sbb.v").write_text(netlist)
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(tmp_path / "sbb.v"), "--kit-config", str(tmp_path / "config.mk"),
         "--scan-pairs", "DFFHQNx1:SDFHx1", "--clock-gate", "ICGx1_ASAP7_75t_R", "--fill", "FILLERxp5_ASAP7_75t_R"],
        capture_output=True, text=True)


def test_allowed_cells_pass(tmp_path):
    result = run(tmp_path, NETLIST)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 cells of 0 masters match" in result.stdout


def test_smallest_size_fails(tmp_path):
    result = run(tmp_path, NETLIST.replace("NAND2x1_", "NAND2xp5_"))
    assert result.returncode == 1
    assert "BARRED   NAND2xp5_ASAP7_75t_R" in result.stdout


def test_other_scan_flop_fails(tmp_path):
    result = run(tmp_path, NETLIST.replace("SDFHx1_", "SDFLx1_"))
    assert result.returncode == 1


def test_empty_netlist_fails(tmp_path):
    result = run(tmp_path, "module sbb ();\nendmodule\n")
    assert result.returncode != 0


def test_missing_list_fails(tmp_path):
    result = run(tmp_path, NETLIST, kit="export PLATFORM = asap7\n")
    assert result.returncode != 0
