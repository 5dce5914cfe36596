# ---------------------------------------------------------------------------
# test_triage.py    Unit tests of the path triage
# ---------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import triage

# ---------------------------------------------------------------------------
# Report excerpts
# ---------------------------------------------------------------------------

SETUP = """\
[WARNING STA-1010] No common period was found between clocks clk_comp and clk_fab.
Startpoint: u_regs.acknowledge$_DFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_comp)
Endpoint: u_regs.u_slave.u_ack_sync.stage1$_DFF_PP1_
          (rising edge-triggered flip-flop clocked by clk_fab)
Path Group: path delay
Path Type: max

Fanout      Cap     Slew    Delay     Time   Description
---------------------------------------------------------------------------------
                   0.074    0.000    0.000 ^ u_regs.acknowledge$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     3    0.013    0.091    0.389    0.389 v u_regs.acknowledge$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                                             u_regs.acknowledge (net)
                   0.091    0.000    0.389 v u_regs._1453_/A (sg13g2_inv_1)
     2    0.084    0.529    0.443    0.832 ^ u_regs._1453_/Y (sg13g2_inv_1)
                                             u_regs._0361_ (net)
                   0.529    0.016    0.848 ^ u_regs.u_slave.u_ack_sync.stage1$_DFF_PP1_/D (sg13g2_sdfrbpq_1)
                                     0.848   data arrival time

                            8.333    8.333   max_delay
                           -0.489    7.844   library setup time
                                     7.844   data required time
---------------------------------------------------------------------------------
                                     7.844   data required time
                                    -0.848   data arrival time
---------------------------------------------------------------------------------
                                     6.996   slack (MET)

"""

HOLD = """\
Startpoint: u_metrics.bin_sum_y[15]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_comp)
Endpoint: u_metrics.u_hist_y.u_macro
          (rising edge-triggered flip-flop clocked by clk_comp)
Path Group: clk_comp
Path Type: min

Fanout      Cap     Slew    Delay     Time   Description
---------------------------------------------------------------------------------
                            0.000    0.000   clock clk_comp (rise edge)
                            0.000    0.000   clock source latency
     1    0.035    0.033    0.015    0.015 ^ clk_comp (in)
                                             clk_comp (net)
                   0.035    0.006    0.021 ^ clkbuf_0_clk_comp/A (sg13g2_inv_8)
     1    0.035    0.016    0.019    0.040 v clkbuf_0_clk_comp/Y (sg13g2_inv_8)
                                             clknet_0_clk_comp (net)
                   0.022    0.010    0.050 v u_metrics.bin_sum_y[15]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     1    0.004    0.040    0.250    0.300 ^ u_metrics.bin_sum_y[15]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                                             u_metrics.bin_sum_y[15] (net)
                   0.040    0.020    0.320 ^ hold1234/A (sg13g2_dlygate4sd3_1)
     1    0.006    0.050    0.400    0.720 ^ hold1234/X (sg13g2_dlygate4sd3_1)
                                             net1234 (net)
                   0.052    0.080    0.800 ^ u_metrics.u_hist_y.u_macro/A_DIN[15] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                     0.800   data arrival time

                            0.000    0.000   clock clk_comp (rise edge)
                            0.000    0.000   clock source latency
     1    0.035    0.033    0.015    0.015 ^ clk_comp (in)
                                             clk_comp (net)
                   0.017    0.045    0.060 ^ u_metrics.u_hist_y.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                            0.050    0.110   clock uncertainty
                           -0.010    0.100   clock reconvergence pessimism
                            0.374    0.474   library hold time
                                     0.474   data required time
---------------------------------------------------------------------------------
                                     0.474   data required time
                                    -0.800   data arrival time
---------------------------------------------------------------------------------
                                     0.326   slack (MET)

"""

# As the sign-off writes them, without input pins and nets
BARE = """\
Startpoint: scan_in[0] (input port clocked by clk_comp)
Endpoint: \\u_grid.map_capture[0][0]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk_comp)
Path Group: clk_comp
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk_comp (rise edge)
                              0.0000    0.0000   clock network delay (propagated)
                              1.0000    1.0000 v input external delay
     1   80.0000    0.0530    0.0220    1.0220 v scan_in[0] (in)
     1   10.0000    0.0500    0.2000    1.2220 v input7864/X (sg13g2_buf_1)
     1    5.0000    0.0400    0.3000    1.5220 v \\u_grid._0410_/Y (sg13g2_nor2_1)
                    0.0400    0.0100    1.5320 v \\u_grid.map_capture[0][0]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                        1.5320   data arrival time

                              8.3330    8.3330   clock clk_comp (rise edge)
                              1.0000    9.3330   clock network delay (propagated)
                             -0.2500    9.0830   clock uncertainty
                             -0.3000    8.7830   library setup time
                                        8.7830   data required time
-------------------------------------------------------------------------------------
                                        8.7830   data required time
                                       -1.5320   data arrival time
-------------------------------------------------------------------------------------
                                        7.2510   slack (MET)

"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def only_path(tmp_path, text):
    paths = triage.read_report(write(tmp_path, "paths.rpt", text))
    assert len(paths) == 1
    return paths[0]


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def test_setup_path_with_input_pins(tmp_path):
    path = only_path(tmp_path, SETUP)
    assert path.check == "setup"
    assert path.group == "path delay"
    assert path.clocks == "clk_comp > clk_fab"
    assert path.slack == pytest.approx(6.996)
    assert (path.start_unit, path.end_unit, path.macro) == ("u_regs", "u_regs", "none")
    assert path.depth == 1
    assert path.data_delay == pytest.approx(0.848)
    assert path.wire_delay == pytest.approx(0.016)


def test_hold_path_into_sram(tmp_path):
    path = only_path(tmp_path, HOLD)
    assert path.check == "hold"
    assert path.clocks == "clk_comp > clk_comp"
    assert path.slack == pytest.approx(0.326)
    assert path.macro == "end"
    assert path.depth == 1
    assert path.data_delay == pytest.approx(0.750)
    assert path.wire_delay == pytest.approx(0.100)


def test_report_without_input_pins(tmp_path):
    path = only_path(tmp_path, BARE)
    assert (path.start_unit, path.end_unit) == ("port", "u_grid")
    assert path.launch == "clk_comp"
    assert path.depth == 2
    assert path.data_delay == pytest.approx(0.510)
    assert path.wire_delay is None and path.wire_share is None


@pytest.mark.parametrize("name, is_port, unit", [
    ("u_fusion.g_lane[2].u_lane.acc_reg[3]", False, "u_fusion"),
    ("\\u_fusion.g_lane[2].u_lane.acc_reg[3]", False, "u_fusion"),
    ("u_clock/u_root_gate/u_cell", False, "u_clock"),
    ("load_slew16449", False, "top"),
    ("ahb_hwdata[3]", True, "port"),
])
def test_units(name, is_port, unit):
    assert triage.unit_of(name, is_port) == unit


def test_repeated_path_counted_once(tmp_path):
    paths = triage.read_report(write(tmp_path, "twice.rpt", SETUP + SETUP + HOLD))
    kept, repeats = triage.drop_repeats(paths)
    assert (len(kept), repeats) == (2, 1)


# ---------------------------------------------------------------------------
# Failures
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("old, new", [
    ("0.443    0.832 ^ u_regs._1453_/Y", "0.443    0.8x2 ^ u_regs._1453_/Y"),
    ("library setup time", "library setup tme"),
    ("Path Type: max", "Path Tpye: max"),
    ("u_regs._1453_/A (sg13g2_inv_1)", "u_regs._1453_/A sg13g2_inv_1)"),
])
def test_broken_line_names_file_and_line(tmp_path, old, new):
    lines = SETUP.splitlines()
    number = next(index for index, line in enumerate(lines, 1) if old in line)
    lines[number - 1] = lines[number - 1].replace(old, new)
    name = write(tmp_path, "broken.rpt", "\n".join(lines) + "\n")
    with pytest.raises(triage.ReportError, match=rf"broken\.rpt:{number}: "):
        triage.read_report(name)


def test_damaged_startpoint_line_fails(tmp_path):
    name = write(tmp_path, "broken.rpt", SETUP.replace("Startpoint:", "Startpiont:"))
    with pytest.raises(triage.ReportError, match=r"broken\.rpt:4: path line outside a path"):
        triage.read_report(name)


def test_cut_off_report_fails(tmp_path):
    lines = SETUP.splitlines()
    kept = next(index for index, line in enumerate(lines, 1) if "library setup time" in line)
    name = write(tmp_path, "short.rpt", "\n".join(lines[:kept]) + "\n")
    with pytest.raises(triage.ReportError, match=r"short\.rpt:\d+: report ends inside the path"):
        triage.read_report(name)


def test_report_without_paths_fails(tmp_path, capsys):
    name = write(tmp_path, "empty.rpt", "tns max 0.00\nwns max 0.00\n")
    assert triage.main([name]) == 1
    assert f"{name}: no timing paths found" in capsys.readouterr().err


def test_missing_file_fails(tmp_path, capsys):
    name = str(tmp_path / "none.rpt")
    assert triage.main([name]) == 1
    assert f"{name}: no such file" in capsys.readouterr().err


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def test_tables_and_rst(tmp_path, capsys):
    setup = write(tmp_path, "setup.rpt", SETUP)
    hold = write(tmp_path, "hold.rpt", HOLD + BARE.replace("Path Type: max", "Path Type: min"))
    rst = tmp_path / "triage.rst"
    assert triage.main([setup, hold, "--worst", "5", "--rst", str(rst)]) == 0

    text = capsys.readouterr().out
    assert "hold   clk_comp    clk_comp > clk_comp  u_metrics > u_metrics  end   1      +0.326" in text
    assert "setup  path delay  clk_comp > clk_fab   u_regs > u_regs        none  1      +6.996" in text
    assert "Wire share is the net delay" in text

    document = rst.read_text()
    assert document.startswith("..\n   ---")
    assert "``u_metrics.u_hist_y.u_macro``" in document
    assert "``\\u_grid.map_capture[0][0]$_DFFE_PP_``" in document
    assert "n/a" in document


def test_given_corners_fill_the_table(tmp_path):
    setup = write(tmp_path, "setup.rpt", SETUP)
    hold = write(tmp_path, "hold.rpt", HOLD)
    rst = tmp_path / "triage.rst"
    assert triage.main([setup, hold, "--rst", str(rst),
                        "--corner", "slow_1p08V_125C", "--corner", "fast_1p32V_m40C"]) == 0
    document = rst.read_text()
    assert f"``{setup}``  1      setup   slow_1p08V_125C" in document
    assert f"``{hold}``   1      hold    fast_1p32V_m40C" in document


def test_corner_against_the_report_fails(tmp_path, capsys):
    name = write(tmp_path, "setup.rpt", SETUP.replace("Path Type: max", "Path Type: max\nCorner: fast"))
    assert triage.main([name, "--corner", "slow"]) == 1
    assert "a path of corner fast in a report given as slow" in capsys.readouterr().err


def test_corner_count_must_match_reports(tmp_path):
    name = write(tmp_path, "setup.rpt", SETUP)
    with pytest.raises(SystemExit):
        triage.main([name, "--corner", "slow", "--corner", "fast"])
