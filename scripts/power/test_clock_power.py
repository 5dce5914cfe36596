# ---------------------------------------------------------------------------
# test_clock_power.py    Bad inputs that must stop the clock power script
# ---------------------------------------------------------------------------

import hashlib
import importlib.util
import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
SPEC = importlib.util.spec_from_file_location("clock_power", Path(__file__).with_name("clock_power.py"))
clock_power = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(clock_power)

# ---------------------------------------------------------------------------
# Small power run, two register-level gates on one enable
# ---------------------------------------------------------------------------

LIBERTY = """library (test_typ_1p20V_25C) {
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  nom_voltage : 1.2;
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_slgcp_1) {
    pin (CLK) { direction : input; clock : true; capacitance : 0.005; }
    pin (GATE) { direction : input; capacitance : 0.002; }
    pin (SCE) { direction : input; capacitance : 0.002; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.003;
      internal_power () {
        when : "(D * RESET_B * !SCE * Q)";
        rise_power (passive_POWER_7x1ds1) {
          index_1 ("0.02, 0.2");
          values ( \\
            "0.011, 0.012" \\
          );
        }
        fall_power (passive_POWER_7x1ds1) {
          index_1 ("0.02, 0.2");
          values ("0.010, 0.011");
        }
      }
      internal_power () {
        when : "(!D * RESET_B * !SCE * !Q)";
        rise_power (scalar) { values ("0.011"); }
        fall_power (scalar) { values ("0.010"); }
      }
    }
    pin (D) { direction : input; capacitance : 0.001; }
    pin (SCD) { direction : input; capacitance : 0.001; }
    pin (SCE) { direction : input; capacitance : 0.001; }
    pin (RESET_B) { direction : input; capacitance : 0.001; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
"""

CELLS = [
    ("clkbuf_0_clk_comp", "sg13g2_buf_1", "clock_tree",
     [("A", "input", "clk_comp", 0), ("X", "output", "clknet_0", 0)]),
    ("u_clock.u_root_gate.u_cell", "sg13g2_slgcp_1", "clock_gate",
     [("CLK", "input", "clknet_0", 1), ("GATE", "input", "en_root", 0), ("SCE", "input", "scan_en", 0),
      ("GCLK", "output", "gclk_root", 0)]),
    ("u_grid.clockgate$_1", "sg13g2_slgcp_1", "clock_gate",
     [("CLK", "input", "gclk_root", 1), ("GATE", "input", "en_a", 0), ("SCE", "input", "scan_en", 0),
      ("GCLK", "output", "gclk_a", 0)]),
    ("u_grid.clockgate$_2", "sg13g2_slgcp_1", "clock_gate",
     [("CLK", "input", "gclk_root", 1), ("GATE", "input", "en_a", 0), ("SCE", "input", "scan_en", 0),
      ("GCLK", "output", "gclk_b", 0)]),
    ("u_grid.q_reg[0]", "sg13g2_sdfrbpq_1", "register",
     [("CLK", "input", "gclk_a", 1), ("D", "input", "d0", 0), ("SCD", "input", "q1", 0),
      ("SCE", "input", "scan_en", 0), ("RESET_B", "input", "rst_n", 0), ("Q", "output", "q0", 0)]),
    ("u_grid.q_reg[1]", "sg13g2_sdfrbpq_1", "register",
     [("CLK", "input", "gclk_b", 1), ("D", "input", "d1", 0), ("SCD", "input", "q0", 0),
      ("SCE", "input", "scan_en", 0), ("RESET_B", "input", "rst_n", 0), ("Q", "output", "q1", 0)]),
    ("_10_", "sg13g2_buf_1", "logic", [("A", "input", "en_src", 0), ("X", "output", "en_a", 0)]),
]
PORTS = ["clk_comp", "en_root", "en_src", "scan_en", "rst_n", "d0", "d1"]

# Wire capacitance in pF, toggles and signature of each clock net
CLOCK_NETS = {
    "clk_comp":  (0.004, 2400, "0000000000000001"),
    "clknet_0":  (0.006, 2400, "0000000000000001"),
    "gclk_root": (0.008, 2400, "0000000000000001"),
    "gclk_a":    (0.002, 240,  "00000000000000aa"),
    "gclk_b":    (0.002, 240,  "00000000000000aa"),
}
DATA_TOGGLES = {"en_root": 2, "en_src": 4, "en_a": 4, "scan_en": 0, "rst_n": 0, "d0": 0, "q0": 0, "d1": 10, "q1": 10}

WINDOW_NS = 10000
VOLTAGE = 1.2
PIN_CAPS = {("sg13g2_buf_1", "A"): 0.002, ("sg13g2_slgcp_1", "CLK"): 0.005, ("sg13g2_sdfrbpq_1", "CLK"): 0.003}
SPEF_NAMES = {"u_clock.u_root_gate.u_cell": "u_clock\\.u_root_gate\\.u_cell",
              "u_grid.clockgate$_1": "u_grid\\.clockgate\\$_1", "u_grid.clockgate$_2": "u_grid\\.clockgate\\$_2",
              "u_grid.q_reg[0]": "u_grid\\.q_reg\\[0\\]", "u_grid.q_reg[1]": "u_grid\\.q_reg\\[1\\]"}


def connections():
    driver, loads = {}, {}
    for name, reference, _, pins in CELLS:
        for pin, direction, net, _ in pins:
            if direction == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, reference, pin))
    return driver, loads


def spef_text():
    driver, loads = connections()
    out = ['*SPEF "ieee 1481-1999"', '*DESIGN "berm_sec"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
           "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
           "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    names = list(CLOCK_NETS) + [name for name, _, _, _ in CELLS]
    index = {name: f"*{number}" for number, name in enumerate(names, 1)}
    out += [f"{index[name]} {SPEF_NAMES.get(name, name)}" for name in names]
    out.append("")
    for net, (wire, _, _) in CLOCK_NETS.items():
        out += [f"*D_NET {index[net]} {wire}", "*CONN"]
        if net in PORTS:
            out.append(f"*P {net} I")
        if net in driver:
            cell, pin = driver[net]
            out.append(f"*I {index[cell]}:{pin} O *D cell")
        for cell, reference, pin in loads.get(net, []):
            out.append(f"*I {index[cell]}:{pin} I *D {reference}")
        out += ["*CAP", f"1 {index[net]}:1 {wire}", "*RES", "*END", ""]
    return "\n".join(out) + "\n"


def power_rows():
    """Internal, switching and leakage in W of every cell, with switching at 0.5 C V^2 per toggle."""
    _, loads = connections()
    rows = {}
    for name, _, kind, pins in CELLS:
        switching = 0.0
        for pin, direction, net, _ in pins:
            if direction == "output" and net in CLOCK_NETS:
                cap = CLOCK_NETS[net][0] + sum(PIN_CAPS[reference, load_pin] for _, reference, load_pin in loads[net])
                switching = 0.5 * cap * 1e-12 * VOLTAGE ** 2 * CLOCK_NETS[net][1] / (WINDOW_NS * 1e-9)
        rows[name] = (2.0e-6 if kind != "logic" else 1.0e-7, switching, 1.0e-9)
    return rows


def instances_text(rows):
    items = []
    for name, (internal, switching, leakage) in rows.items():
        escaped = name.replace("[", "\\\\[").replace("]", "\\\\]")
        items.append(f'{{\n  "name": "{escaped}",\n  "internal": {internal:.6e},\n  "switching": {switching:.6e},\n'
                     f'  "leakage": {leakage:.6e},\n  "total": {internal + switching + leakage:.6e}\n}}')
    return "[\n" + "\n,\n".join(items) + "\n]\n"


def build_run(tmp_path, edits=()):
    """Writes the run, with (file, old, new) edits made before the summary takes the SPEF digest."""
    run = tmp_path / "run"
    rows = power_rows()
    texts = {
        "structure/cells.tsv": "".join(f"{name}\t{reference}\t{kind}\n" for name, reference, kind, _ in CELLS),
        "structure/pins.tsv": "".join(f"{name}\t{pin}\t{direction}\t{net}\t{clock}\n"
                                      for name, _, _, pins in CELLS for pin, direction, net, clock in pins),
        "structure/ports.tsv": "".join(f"{port}\tinput\t{port}\n" for port in PORTS),
        "structure/clocks.tsv": "clk_comp\t8.333000\n",
        "typ.lib": LIBERTY,
        "typ.spef": spef_text(),
    }
    toggles = dict(DATA_TOGGLES)
    toggles.update({net: values[1] for net, values in CLOCK_NETS.items()})
    for mode in clock_power.modes():
        texts[f"{mode}/net_toggles.tsv"] = "".join(f"{net}\t{count}\n" for net, count in sorted(toggles.items()))
        texts[f"{mode}/clock_nets.tsv"] = "".join(f"{net}\t{values[1]}\t{values[2]}\n"
                                                  for net, values in sorted(CLOCK_NETS.items()))
        texts[f"{mode}/sta/instances.json"] = instances_text(rows)
    for name, old, new in edits:
        assert old in texts[name], (name, old)
        texts[name] = texts[name].replace(old, new)
    for name, text in texts.items():
        (run / name).parent.mkdir(parents=True, exist_ok=True)
        (run / name).write_text(text)

    totals = {kind: sum(sum(rows[name]) for name, _, cell_kind, _ in CELLS if cell_kind == kind) * 1e3
              for kind in ("clock_tree", "clock_gate")}
    summary = {
        "netlist": "6_final.v",
        "parasitics": f"spef {run / 'typ.spef'}",
        "parasitics_sha256": hashlib.sha256(texts["typ.spef"].encode()).hexdigest()[:12],
        "clock": {"name": "clk_comp", "period_ns": 8.333},
        "runs": {mode: {"start_ns": 0, "end_ns": WINDOW_NS, "cycles": WINDOW_NS / 8.333}
                 for mode in clock_power.modes()},
        "classes_mw": {mode: {"clock tree": round(totals["clock_tree"], 6),
                              "clock gates": round(totals["clock_gate"], 6)} for mode in clock_power.modes()},
    }
    (run / "summary.json").write_text(json.dumps(summary))
    return run


def analyse(run):
    clock_power.main(["--power-dir", str(run), "--liberty", str(run / "typ.lib")])
    return json.loads((run / "clock_power.json").read_text())


# ---------------------------------------------------------------------------
# Good run
# ---------------------------------------------------------------------------

def test_small_run(tmp_path):
    result = analyse(build_run(tmp_path))
    assert result["counts"]["register-level gates"] == 2
    assert result["merge"]["equal_enables"]["removed"] == 1
    assert result["merge"]["open_together"]["groups"] == 1
    assert result["gate_opening"]["scanning"]["10-50%"]["gates"] == 2
    assert result["clock_pin_energy_fj"]["sg13g2_sdfrbpq_1/CLK"]["typical"] == pytest.approx(10.722, abs=1e-3)
    assert all(check["result"] == "PASS" for check in result["checks"])
    assert "Generated by make clock-power" in (tmp_path / "run" / "clock_power.rst").read_text()


# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("edits, message", [
    ([("scanning/net_toggles.tsv", "d1\t10", "d1\t1O")], "unparsed line"),
    ([("stepping/net_toggles.tsv", "d0\t0\n", "")], "no toggle count"),
    ([("idle/net_toggles.tsv", "en_a\t4\n", "en_a\t4\tx\n")], "unparsed line"),
    ([("scanning/clock_nets.tsv", "00000000000000aa", "aa")], "unparsed line"),
    ([("scanning/clock_nets.tsv", "gclk_b\t240", "gclk_b\t241")], "toggles 241 times"),
    ([("idle/clock_nets.tsv", "gclk_a\t240\t00000000000000aa\n", "")], "differ"),
    ([("scanning/net_toggles.tsv", "gclk_a\t240", "gclk_a\t2401"),
      ("scanning/clock_nets.tsv", "gclk_a\t240", "gclk_a\t2401")], "toggles 2401 times on its output"),
    ([("stepping/sta/instances.json", '"name": "_10_"', '"nome": "_10_"')], "unparsed line"),
    ([("typ.lib", "pin (CLK) { direction : input; clock : true; capacitance : 0.005; }",
       "pin (CLK) { direction : input; clock : true; }")], "no capacitance"),
    ([("typ.lib", 'when : "(!D * RESET_B * !SCE * !Q)";', 'when : "(!D * RESET_B ** !SCE * !Q)";')], "unparsed when"),
    ([("typ.lib", 'when : "(!D * RESET_B * !SCE * !Q)";', 'when : "(RESET_B * !SCE)";')], "internal_power groups"),
    ([("typ.lib", "cell (sg13g2_buf_1) {", "cell (sg13g2_buf_1)")], "unparsed Liberty"),
    ([("typ.lib", "capacitive_load_unit (1,pf);", "capacitive_load_unit (1,ff);")], "capacitive_load_unit"),
    ([("typ.spef", "*D_NET *4 0.002", "*D_NET *4 0.002 0.1")], "unparsed line"),
    ([("typ.spef", "*D_NET *4 0.002", "*D_NET *4 0.0O2")], "unparsed capacitance"),
    ([("typ.spef", "*D_NET *5 0.002", "*D_NET *99 0.002")], "no \\*D_NET"),
    ([("typ.spef", ":CLK I *D sg13g2_slgcp_1", ":GATE I *D sg13g2_slgcp_1")], "connects"),
    ([("typ.spef", '"PIN_CAP NONE"', '"PIN_CAP SOME"')], "PIN_CAP SOME"),
    ([("typ.spef", '"PIN_CAP NONE"', '"PIN_CAP INPUT_OUTPUT"')], "less than its pins"),
    ([("structure/cells.tsv", "u_grid.clockgate$_2", "u_grid.extra_gate"),
      ("structure/pins.tsv", "u_grid.clockgate$_2", "u_grid.extra_gate")], "neither an RTL gate"),
])
def test_bad_input(tmp_path, edits, message):
    run = build_run(tmp_path, edits)
    with pytest.raises(clock_power.PowerError, match=message):
        analyse(run)


def test_missing_file(tmp_path):
    run = build_run(tmp_path)
    (run / "stepping" / "net_toggles.tsv").unlink()
    with pytest.raises(clock_power.PowerError, match="not found"):
        analyse(run)


def test_missing_power_row(tmp_path):
    run = build_run(tmp_path)
    path = run / "idle" / "sta" / "instances.json"
    rows = power_rows()
    del rows["u_grid.clockgate$_2"]
    path.write_text(instances_text(rows))
    with pytest.raises(clock_power.PowerError, match="no power row"):
        analyse(run)


def test_other_extraction(tmp_path):
    run = build_run(tmp_path)
    spef = run / "typ.spef"
    spef.write_text(spef.read_text().replace("*D_NET *4 0.002", "*D_NET *4 0.003"))
    with pytest.raises(clock_power.PowerError, match="not the extraction"):
        analyse(run)


def test_switching_off_model(tmp_path):
    run = build_run(tmp_path)
    path = run / "scanning" / "sta" / "instances.json"
    rows = power_rows()
    internal, switching, leakage = rows["clkbuf_0_clk_comp"]
    rows["clkbuf_0_clk_comp"] = (internal, switching * 1.5, leakage)
    path.write_text(instances_text(rows))
    with pytest.raises(clock_power.PowerError, match="checks failed"):
        analyse(run)
    assert "FAIL" in (run / "clock_power.rst").read_text()


def test_summary_without_window(tmp_path):
    run = build_run(tmp_path)
    summary = json.loads((run / "summary.json").read_text())
    del summary["runs"]["idle"]["end_ns"]
    (run / "summary.json").write_text(json.dumps(summary))
    with pytest.raises(clock_power.PowerError, match="no window"):
        analyse(run)
