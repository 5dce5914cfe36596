# ---------------------------------------------------------------------------
# test_power.py    Bad inputs that must stop the power script
# ---------------------------------------------------------------------------

import importlib.util
from pathlib import Path

import pytest

SPEC = importlib.util.spec_from_file_location("power", Path(__file__).with_name("power.py"))
power = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(power)

# ---------------------------------------------------------------------------
# Tool reports as the power tool writes them
# ---------------------------------------------------------------------------

INSTANCES = """[
{
  "name": "u_fusion.u_coef.u_macro",
  "internal": 2.197672e-03,
  "switching": 3.169229e-06,
  "leakage": 4.950390e-08,
  "total": 2.200891e-03
}
,
{
  "name": "u_fusion.acc\\[3\\]$_DFF_P_",
  "internal": 1.000000e-05,
  "switching": 2.000000e-06,
  "leakage": 1.000000e-09,
  "total": 1.200100e-05
}
,
{
  "name": "rebuffer12",
  "internal": 1.000000e-06,
  "switching": 3.000000e-06,
  "leakage": 1.000000e-09,
  "total": 4.001000e-06
}
]
"""

GROUPS = """Group                    Internal    Switching      Leakage        Total
                            Power        Power        Power        Power (Watts)
------------------------------------------------------------------------
Sequential           1.000000e-05 2.000000e-06 1.000000e-09 1.200100e-05   0.5%
Combinational        1.000000e-06 3.000000e-06 1.000000e-09 4.001000e-06   0.2%
Clock                0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
Macro                2.197672e-03 3.169229e-06 4.950390e-08 2.200891e-03  99.3%
Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
------------------------------------------------------------------------
Total                2.208672e-03 8.169229e-06 5.150390e-08 2.216893e-03 100.0%
                            99.6%         0.4%         0.0%
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


# ---------------------------------------------------------------------------
# Per-instance power
# ---------------------------------------------------------------------------

def test_instances_parse(tmp_path):
    rows = power.read_instances(write(tmp_path, "instances.json", INSTANCES))
    assert [row[0] for row in rows] == ["u_fusion.u_coef.u_macro", "u_fusion.acc[3]$_DFF_P_", "rebuffer12"]
    assert rows[2][4] == pytest.approx(4.001e-6)


@pytest.mark.parametrize("old, new", [
    ('"total": 1.200100e-05', '"total": 1.2OO1e-05'),
    ('"switching": 3.000000e-06,', '"switching": nan,'),
    ('"leakage": 1.000000e-09,\n  "total": 4.001000e-06', '"leakage": 1.000000e-09,'),
    ('"name": "rebuffer12",', '"name": "rebuffer12",\n  "name": "rebuffer13",'),
    ('"internal": 1.000000e-06,', 'internal power 1.000000e-06'),
    ('\n,\n{\n  "name": "rebuffer12"', '\nWarning: 3 instances have no activity\n,\n{\n  "name": "rebuffer12"'),
    ('"leakage": 1.000000e-09,\n  "total": 1.200100e-05', '"leakage": 1.000000e-09\n  "total": 1.200100e-05'),
])
def test_instances_bad_line(tmp_path, old, new):
    assert old in INSTANCES
    path = write(tmp_path, "instances.json", INSTANCES.replace(old, new, 1))
    with pytest.raises(power.PowerError, match="line|row|number"):
        power.read_instances(path)


def test_instances_cut_short(tmp_path):
    path = write(tmp_path, "instances.json", INSTANCES[:INSTANCES.index('"total": 4.001')])
    with pytest.raises(power.PowerError, match="inside a row"):
        power.read_instances(path)


# ---------------------------------------------------------------------------
# Group summary
# ---------------------------------------------------------------------------

def test_groups_parse(tmp_path):
    groups = power.read_power_groups(write(tmp_path, "power.txt", GROUPS))
    assert groups["Total"] == pytest.approx(2.216893e-03)
    assert groups["Macro"] == pytest.approx(2.200891e-03)


@pytest.mark.parametrize("old, new", [
    ("Clock                0.000000e+00", "Clock                0.00000e+0x"),
    ("Pad  ", "Pads "),
    ("------------------------------------------------------------------------\nTotal",
     "------------------------------------------------------------------------\n"
     "Warning: no activity for 12 pins\nTotal"),
    ("Sequential           1.000000e-05 2.000000e-06 1.000000e-09 1.200100e-05   0.5%\n", ""),
])
def test_groups_bad_line(tmp_path, old, new):
    assert old in GROUPS
    path = write(tmp_path, "power.txt", GROUPS.replace(old, new, 1))
    with pytest.raises(power.PowerError, match="unparsed|no Sequential"):
        power.read_power_groups(path)


# ---------------------------------------------------------------------------
# Sum checks
# ---------------------------------------------------------------------------

def split_of(rows, lost=0.0):
    split = {group: dict.fromkeys(power.CLASSES, 0.0) for group in power.GROUPS}
    split["u_fusion"]["register"] = rows[1][4] - lost
    split["u_fusion"]["logic"] = rows[2][4]
    return split, {rows[0][0]: rows[0][4]}


def test_split_adds_up(tmp_path):
    rows = power.read_instances(write(tmp_path, "instances.json", INSTANCES))
    groups = power.read_power_groups(write(tmp_path, "power.txt", GROUPS))
    split, macros = split_of(rows)
    assert all(check["result"] == "PASS" for check in power.check_split("idle", split, macros, rows, groups))


def test_split_lost_cell_fails(tmp_path):
    rows = power.read_instances(write(tmp_path, "instances.json", INSTANCES))
    groups = power.read_power_groups(write(tmp_path, "power.txt", GROUPS))
    split, macros = split_of(rows, lost=1e-6)
    results = {check["name"]: check["result"] for check in power.check_split("idle", split, macros, rows, groups)}
    assert results["units against rows"] == "FAIL"


def test_tool_total_off_fails(tmp_path):
    rows = power.read_instances(write(tmp_path, "instances.json", INSTANCES))
    groups = power.read_power_groups(write(tmp_path, "power.txt", GROUPS.replace("2.216893e-03 100.0%",
                                                                                  "2.217893e-03 100.0%")))
    split, macros = split_of(rows)
    results = {check["name"]: check["result"] for check in power.check_split("idle", split, macros, rows, groups)}
    assert results["rows against tool total"] == "FAIL"


# ---------------------------------------------------------------------------
# Units of added cells
# ---------------------------------------------------------------------------

def cell(kind, inputs, outputs):
    return {"ref": "sg13g2_buf_1", "class": kind, "inputs": inputs, "outputs": outputs}


def test_units_by_connectivity():
    cells = {
        "u_grid.q_reg":   cell("register", ["d0", "clk_grid"], ["q0"]),
        "u_ilc.q_reg":    cell("register", ["d1", "clk_ilc"], ["q1"]),
        "rebuffer1":      cell("logic", ["q0"], ["n1"]),
        "u_grid._10_":    cell("logic", ["n1"], ["d0"]),
        "output3":        cell("logic", ["q1"], ["result"]),
        "input7":         cell("logic", ["scan_en"], ["n2"]),
        "u_grid._11_":    cell("logic", ["n2"], ["x0"]),
        "u_ilc._12_":     cell("logic", ["n2"], ["x1"]),
    }
    ports = {"scan_en": ("input", "scan_en"), "result": ("output", "result")}
    units = power.assign_units(cells, ports)
    assert units["rebuffer1"] == {"unit": "u_grid", "how": "loads"}
    assert units["output3"] == {"unit": "u_ilc", "how": "driver"}
    assert units["input7"]["unit"] == power.OTHER
    assert units["input7"]["reason"] == "port scan_en"


def test_unknown_unit_fails():
    cells = {"u_lanes.q_reg": cell("register", [], [])}
    with pytest.raises(power.PowerError, match="not a unit"):
        power.assign_units(cells, {})


# ---------------------------------------------------------------------------
# Activity dump
# ---------------------------------------------------------------------------

VCD = """$timescale 1 ps $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 2 " bus [1:0] $end
$scope module rebuffer1 $end
$var wire 1 ! A $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b00 "
$end
#1000
1!
b01 "
#2000
0!
b10 "
#3000
1!
#300000
0!
"""


def test_dump_toggles(tmp_path):
    source = write(tmp_path, "dump.vcd", VCD)
    result = power.trim_vcd(source, tmp_path / "window.vcd", "dut", {"A"}, 0, 250)
    assert result["net_toggles"] == {"clk": 3, "bus[1]": 1, "bus[0]": 2}


def test_dump_bad_line(tmp_path):
    source = write(tmp_path, "dump.vcd", VCD.replace("#2000\n", "#2000\n?garbage\n"))
    with pytest.raises(power.PowerError, match="unparsed line"):
        power.trim_vcd(source, tmp_path / "window.vcd", "dut", {"A"}, 0, 250)


# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

def test_budget_met():
    items = power.judge_budgets({"scanning": 8.56, "idle": 1.07}, power.parse_budgets(["scanning=9.98", "idle=1.171"]))
    assert [item["result"] for item in items] == ["PASS", "PASS"]
    power.budget_failure(items)


def test_budget_below_figure_fails():
    items = power.judge_budgets({"scanning": 8.56}, power.parse_budgets(["scanning=8.0"]))
    with pytest.raises(power.PowerError, match="over its budget"):
        power.budget_failure(items)


@pytest.mark.parametrize("text", ["scan=8.0", "scanning=", "scanning=fast"])
def test_budget_bad_text_fails(text):
    with pytest.raises(power.PowerError):
        power.parse_budgets([text])
