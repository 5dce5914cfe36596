# ---------------------------------------------------------------------------
# berm_sec_eco.toml    Sign-off configuration of the release 1.2 ECO
# ---------------------------------------------------------------------------

include  = "signoff/berm_sec.limits.toml"
design   = "build/eco/design.json"
patience = 3

# The ECO's layout; its netlist is the patched copy's synthesis
[vars]
layout = "build/final/berm_sec_eco"

[files]
synth = "build/eco/synth/berm_sec.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/berm_sec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/berm_sec_shift.sdc"]

# ---------------------------------------------------------------------------
# Ports outside the interface budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "clk_*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "rst_*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "test_mode"
modes      = ["func"]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_comp_n"]
reason = "the compute reset is asserted asynchronously and released through two clk_comp flops"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
reason = "the fabric reset is asserted asynchronously and released through two clk_fab flops"

[[crossing]]
scheme = "reset"
from   = ["u_regs.comp_ready"]
reason = "the compute-ready flag clears two clk_fab flops at once and is released through them and two more"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_slave.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_slave.hold_addr", "u_regs.u_slave.hold_write", "u_regs.u_slave.hold_wdata"]
reason = "held stable while the request is high and copied when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
reason = "held stable while the acknowledge is high and taken when the synchronized acknowledge is seen"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats NONSEQ like SEQ and IDLE like BUSY, so only htrans[1] is read"

# ---------------------------------------------------------------------------
# Test logic added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------

# The new registers, their gate and its tree are the clock tree's only new
# sinks and cells. The removed cells are the old read-mux and counter-event
# cones of the register file and five repair cells on them, which the
# patched netlist replaced, as the frozen check of run E1 listed them.
[frozen]
start  = "build/final/berm_sec.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on the routed database of release 1.1: the clock tree gains the new registers, their gate and its three tree cells, and the cones that the patched netlist replaced are removed"
except = [
  "clkbuf_0_eco_0", "clkbuf_leaf_0_eco_0", "clkbuf_leaf_1_eco_0", "u_regs.clockgate$_eco0", "u_error.error_clipped$_DFF_PP0_",
  "u_regs.counter[7][0]$_DFFE_PP0P_", "u_regs.counter[7][1]$_DFFE_PP0P_", "u_regs.counter[7][2]$_DFFE_PP0P_", "u_regs.counter[7][3]$_DFFE_PP0P_",
  "u_regs.counter[7][4]$_DFFE_PP0P_", "u_regs.counter[7][5]$_DFFE_PP0P_", "u_regs.counter[7][6]$_DFFE_PP0P_", "u_regs.counter[7][7]$_DFFE_PP0P_",
  "u_regs.counter[7][8]$_DFFE_PP0P_", "u_regs.counter[7][9]$_DFFE_PP0P_", "u_regs.counter[7][10]$_DFFE_PP0P_", "u_regs.counter[7][11]$_DFFE_PP0P_",
  "u_regs.counter[7][12]$_DFFE_PP0P_", "u_regs.counter[7][13]$_DFFE_PP0P_", "u_regs.counter[7][14]$_DFFE_PP0P_", "u_regs.counter[7][15]$_DFFE_PP0P_",
  "rebuffer6752", "remap14411", "remap14412", "remap15823",
  "remap15824", "u_regs._1285_", "u_regs._1295_", "u_regs._1316_",
  "u_regs._1317_", "u_regs._1318_", "u_regs._1320_", "u_regs._1325_",
  "u_regs._1326_", "u_regs._1328_", "u_regs._1329_", "u_regs._1330_",
  "u_regs._1359_", "u_regs._1556_", "u_regs._1557_", "u_regs._1558_",
  "u_regs._1562_", "u_regs._1563_", "u_regs._1564_", "u_regs._1565_",
  "u_regs._1566_", "u_regs._1569_", "u_regs._1570_", "u_regs._1571_",
  "u_regs._1572_", "u_regs._1573_", "u_regs._1574_", "u_regs._1575_",
  "u_regs._1576_", "u_regs._1577_", "u_regs._1578_", "u_regs._1579_",
  "u_regs._1580_", "u_regs._1581_", "u_regs._1582_", "u_regs._1583_",
  "u_regs._1584_", "u_regs._1585_", "u_regs._1586_", "u_regs._1587_",
  "u_regs._1588_", "u_regs._1589_", "u_regs._1590_", "u_regs._1593_",
  "u_regs._1594_", "u_regs._1595_", "u_regs._1596_", "u_regs._1597_",
  "u_regs._1598_", "u_regs._1600_", "u_regs._1601_", "u_regs._1602_",
  "u_regs._1603_", "u_regs._1604_", "u_regs._1605_", "u_regs._1606_",
  "u_regs._1610_", "u_regs._1611_", "u_regs._1612_", "u_regs._1613_",
  "u_regs._1614_", "u_regs._1615_", "u_regs._1616_", "u_regs._1617_",
  "u_regs._1618_", "u_regs._1619_", "u_regs._1620_", "u_regs._1621_",
  "u_regs._1624_", "u_regs._1625_", "u_regs._1626_", "u_regs._1627_",
  "u_regs._1628_", "u_regs._1629_", "u_regs._1630_", "u_regs._1631_",
  "u_regs._1632_", "u_regs._1633_", "u_regs._1634_", "u_regs._1635_",
  "u_regs._1636_", "u_regs._1637_", "u_regs._1638_", "u_regs._1639_",
  "u_regs._1640_", "u_regs._1641_", "u_regs._1642_", "u_regs._1643_",
  "u_regs._1644_", "u_regs._1645_", "u_regs._1646_", "u_regs._1647_",
  "u_regs._1648_", "u_regs._1649_", "u_regs._1650_", "u_regs._1651_",
  "u_regs._1652_", "u_regs._1653_", "u_regs._1654_", "u_regs._1655_",
  "u_regs._1656_", "u_regs._1657_", "u_regs._1658_", "u_regs._1659_",
  "u_regs._1660_", "u_regs._1661_", "u_regs._1662_", "u_regs._1663_",
  "u_regs._1664_", "u_regs._1665_", "u_regs._1666_", "u_regs._1667_",
  "u_regs._1668_", "u_regs._1669_", "u_regs._1670_", "u_regs._1671_",
  "u_regs._1672_", "u_regs._1673_", "u_regs._1674_", "u_regs._1675_",
  "u_regs._1676_", "u_regs._1677_", "u_regs._1678_", "u_regs._1679_",
  "u_regs._1680_", "u_regs._1681_", "u_regs._1682_", "u_regs._1683_",
  "u_regs._1684_", "u_regs._1685_", "u_regs._1686_", "u_regs._1687_",
  "u_regs._1688_", "u_regs._1689_", "u_regs._1690_", "u_regs._1691_",
  "u_regs._1692_", "u_regs._1693_", "u_regs._1694_", "u_regs._1695_",
  "u_regs._1696_", "u_regs._1697_", "u_regs._1698_", "u_regs._1699_",
  "u_regs._1700_", "u_regs._1701_", "u_regs._1702_", "u_regs._1703_",
  "u_regs._1704_", "u_regs._1705_", "u_regs._1706_", "u_regs._1707_",
  "u_regs._1708_", "u_regs._1709_", "u_regs._1710_", "u_regs._1711_",
  "u_regs._1712_", "u_regs._1713_", "u_regs._1714_", "u_regs._1715_",
  "u_regs._1716_", "u_regs._1717_", "u_regs._1718_", "u_regs._1719_",
  "u_regs._1720_", "u_regs._1721_", "u_regs._1722_", "u_regs._1723_",
  "u_regs._1724_", "u_regs._1725_", "u_regs._1726_", "u_regs._1727_",
  "u_regs._1728_", "u_regs._1729_", "u_regs._1730_", "u_regs._1731_",
  "u_regs._1732_", "u_regs._1733_", "u_regs._1734_", "u_regs._1735_",
  "u_regs._1736_", "u_regs._1737_", "u_regs._1738_", "u_regs._1739_",
  "u_regs._1740_", "u_regs._1741_", "u_regs._1742_", "u_regs._1743_",
  "u_regs._1744_", "u_regs._1745_", "u_regs._1746_", "u_regs._1747_",
  "u_regs._1748_", "u_regs._1749_", "u_regs._1750_", "u_regs._1751_",
  "u_regs._1752_", "u_regs._1753_", "u_regs._1754_", "u_regs._1755_",
]

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "nets_rerouted"
max    = 1000

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Mutants that change only power, each caught by its power-intent assertion,
# planted in the patched copy
[[fault]]
patch = "eco/faults/mutant14_hist_enable.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/mutant18_grid_gate.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/mutant108_lane_zero.patch"
fails = "bench"
