# ---------------------------------------------------------------------------
# layout_views.tcl    Abstract and netlists of the routed block
# ---------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Each layer that the block uses is closed over the whole die. Shapes grown
# and merged instead leave a quarter to a third of Metal2 to Metal5 open in
# narrow gaps between the block's own wires, which the top must not route.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# write_verilog keeps every instance unless told otherwise, fill and antenna
# diodes included. Masters of fill, decap, tap, end cap and antenna classes,
# and any master without a signal pin, are physical only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] || !$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "Physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
