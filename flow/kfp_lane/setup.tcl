# ----------------------------------------------------------------------------
# setup.tcl : kfp_lane layout settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core of 236 rows of 2081 sites, with one row and ten sites of margin
set site         CoreSite
set die_area     {0 0 1008.48 899.64}
set core_area    {4.80 3.78 1003.68 895.86}

# Banks at the west end, against the north and south edges of the core
set bank_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo   {2.0 2.0}
set sliver_limit 20.0

# Every port on the east edge, in the 150 um next to the channel
set port_edge    right
set port_span    {3.78 153.78}
set pin_layers_h {Metal3 Metal5}
set pin_layers_v {Metal2 Metal4}
set pin_options  {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_layer      TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      4
set scan_enable_port scan_en
set test_ports       {test_mode scan_en}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set target_utilization 0.70
set held_output_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set place_density      0.74
set timing_driven      1
set routability_driven 1

# Spare groups keep this far from the port group's edge and its north end
set spare_port_depth   50.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_ports        {clk}
set port_buffer        sg13g2_buf_2
set cts_cluster_size   8
set cts_max_skew       0.15
set cts_options        {}
set setup_margin        0.05
set hold_margin         0.10
set hold_shared_pins   {}

# The routed repair reads the layout tool's nominal extraction, while
# sign-off scales its own by 1.12 at the slow and 0.88 at the fast corner.
# On the layouts of flow 73ddd28 sign-off read 0.050 ns of setup and 0.004 ns of hold less than this flow
# on the same endpoints, so both margins cover that gap.
set routed_setup_margin 0.06
set routed_hold_margin  0.03

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set diode_cell     sg13g2_antennanp
set antenna_blocks {}
set port_diodes   1
set antenna_margin 10
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Double spacing after the detailed route on the clock, scan enable and test
# mode nets whose largest coupling to one neighbour is at least this share
# of their capacitance, pins included (floorplan document, section 5)
set control_coupling_share 0.25
