# Flow settings for dpd

# Read a setting that make's command line can change, else its default
proc flow_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Design and inputs
set top dpd
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set platform_dir $::env(PLATFORM_DIR)
set netlist $build_dir/synth/dpd.v
set sdc_file [expr {[info exists ::env(FLOW_FUNC_SDC)] ? $::env(FLOW_FUNC_SDC) : "constraints/func.sdc"}]
set vt_flavours {L R SL}
set macro_cell fakeram7_128x64

# Cells barred from every repair: the platform's weak cells, flops without a scan twin, latches and clock gates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

# Floorplan
set site asap7sc7p5t
set macro_halo 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set clock_layers M5-M7

# Power grid
set rail_width 0.018
set logic_strap_pitch 10.8
set logic_m6_north_inset 2.24
set sram_strap_pitch 2.7
set mesh_pitch 21.6
set supply_pin_layer M9

# Scan
set core_chains 7
set scan_flop_pattern {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$}

# Scan enable tree, with a leaf buffer for about 24 enable pins and a branch for 16 leaves. The clk_fab enable pins
# can get leaves of their own on the root, for the crossing bound in shift.
set scan_enable_fab_leaves [flow_setting FLOW_FAB_ENABLE_LEAVES 0]
set scan_enable_fab_leaf_size 12
set scan_enable_leaf_size 24
set scan_enable_branch_size 16
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_branch_buffer BUFx8_ASAP7_75t_L
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L

# Spare cell islands on a grid over the logic rows. The lower row holds two scan flops, a clock gate and the tie
# cells, the upper row the gates that the netlist uses most.
set spare_grid_columns 9
set spare_grid_rows 4
set spare_island_lower {
  {flop0 SDFHx1_ASAP7_75t_R} {flop1 SDFHx1_ASAP7_75t_R} {clock_gate ICGx1_ASAP7_75t_L}
  {tie_low TIELOx1_ASAP7_75t_L} {tie_high TIEHIx1_ASAP7_75t_L}
}
set spare_island_upper {
  {inv0 INVx2_ASAP7_75t_L} {inv1 INVx2_ASAP7_75t_L} {buf BUFx4_ASAP7_75t_L} {nand2 NAND2x1_ASAP7_75t_L}
  {nor2 NOR2x1_ASAP7_75t_L} {aoi22 AOI22x1_ASAP7_75t_L} {oai22 OAI22x1_ASAP7_75t_L} {xor2 XOR2x2_ASAP7_75t_L}
  {xnor2 XNOR2x2_ASAP7_75t_L} {full_adder FAx1_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L}
}
set spare_reach 15

# Placement
set place_density 0.68
set place_seed [flow_setting FLOW_PLACE_SEED 1]
set buffer_cell BUFx4_ASAP7_75t_L

# Regions that hold each hidden layer's back end round its activation copies, with LAYER standing for 1 and 2
set neuron_regions [flow_setting FLOW_NEURON_REGIONS 0]
set neuron_region_registers {
  u_layerLAYER.g_neuron*.u_neuron.result* u_layerLAYER.activation_copy*
  u_layerLAYER.breakpoints* u_layerLAYER.offsets* u_layerLAYER.slope_select*
}
set neuron_region_cones {u_layerLAYER.activation_copy*}
set neuron_region_anchor u_layerLAYER.activation_copy*
set neuron_region_density 0.5

# Threshold voltage, set after global placement. The hidden layers' activation stages are the slowest at the grade of
# 1.2288 GS/s. An empty flavour keeps the launching flops that synthesis chose, and the cones stay as synthesized
# unless asked for.
set launch_flop_flavour [flow_setting FLOW_LAUNCH_FLAVOUR ""]
set launch_flop_pattern {u_layer*.g_neuron*.u_neuron.result*}
set slvt_cone_registers {}
if {[flow_setting FLOW_SLVT_CONES 0]} {
  set slvt_cone_registers {u_layer*.g_neuron*.u_neuron.result* u_layer*.activation_copy*}
}
set slvt_cap [flow_setting FLOW_SLVT_CAP 28]

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_cluster_size 16
set clock_cluster_diameter 30
set sram_clock_driver BUFx12f_ASAP7_75t_L
set clock_slew_limit 60

# Furthest a register on a port path may be clocked from its clock's mean arrival, at every corner and in every
# mode (specification, Clocking and test)
set port_register_bound 10.5

# Timing repair. After a swap of the launching flops, hold on their scan links is padded first at the scan inputs
# alone, which have the shift period to spare.
set setup_margin 5
set hold_margin 10
set scan_hold_buffer BUFx2_ASAP7_75t_R
set scan_hold_passes 3

# Fill
set fill_cells [concat {*}[lmap flavour $vt_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]

# Tool hooks, sourced where a stage names them
proc source_hooks {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
  }
}
