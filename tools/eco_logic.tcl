# gatesyn script for the logic of a functional ECO: slow corner, LVT, and only
# the cell types of the spare groups, so that each gate can take a spare cell
# Usage: gatesyn tools/eco_logic.tcl OUT_NETLIST TOP SOURCE
lassign $argv out_netlist top source

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

# The spare groups hold these types (flow/spare_cells.tcl)
set_dont_use {*}
unset_dont_use {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
                AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set_design_rules -same_polarity

read_rtl -top $top $source
synthesize -effort high
report_cell_usage
write_netlist $out_netlist
