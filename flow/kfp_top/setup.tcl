# ----------------------------------------------------------------------------
# setup.tcl : kfp_top layout settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two lanes on each side of the spine, one above the other across the
# channel, with the margin round the core. Every size is a whole number of
# sites across and rows up, so lanes, channels and rows line up.
set site         CoreSite
set lane_master  kfp_lane
set lane_size    {1008.48 899.64}
set spine_width  532.32
set channel      22.68
set margin       {9.60 7.56}

lassign $lane_size lane_width lane_height
lassign $margin margin_x margin_y
set die_width  [expr {2 * $lane_width + $spine_width + 2 * $margin_x}]
set die_height [expr {2 * $lane_height + $channel + 2 * $margin_y}]
set die_area   [list 0 0 $die_width $die_height]
set core_area  [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Response copies turned into the north half, reciprocal table south of the
# centre line
set copy_master  RM_IHPSG13_1P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_256x16_c2_bm_bist
set table_centre 0.25
# The turned macros' pin edges face east and west. Their n-well reaches
# 0.225 um past that edge and must stand 1.8 um from the cells' wells, with
# up to one site of rounding, so the halo across is 3.0 um.
set macro_halo   {3.0 2.0}
set sliver_limit 20.0

# Port mouths of the lanes beside the channels
set mouth_width  30.0
set mouth_height 160.0

# Room for the image port's buffers at the east end of its channel
set port_buffer_depth 40.0

# Port layers. Pins stand one track apart, so that each half of the image
# port fits the channel's mouth on its own layer.
set pin_layers_h {Metal3 Metal5}
set pin_layers_v {Metal2 Metal4}
set pin_options  {-min_distance 1 -min_distance_in_tracks}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer Metal2
set max_routing_layer TopMetal2
set supply_layer      TopMetal2

# The chip routes nothing over the block, so it feeds the supply straps at
# their ends on these die edges alone.
set feed_edges        {west east}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      5
set scan_enable_port scan_en
set test_ports       {test_mode scan_en}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set target_utilization 0.70
set held_output_masters {}
set place_density      0.74
set timing_driven      1
set routability_driven 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree is balanced against the lanes' own insertion delay, which their
# timing views give, so no option turns that off here.
set clock_ports        {clk hclk}
set port_buffer        sg13g2_buf_2
set cts_cluster_size   8
set cts_max_skew       0.08
set cts_options        {}
set setup_margin        0.05
set hold_margin         0.10

# The reciprocal table's address is a select between the setup's datapath
# and the AHB table address. Only the AHB branch needs hold delay, in shift
# mode where hclk and clk are timed together, so the shared nets after the
# select take none.
set hold_shared_pins   {u_siddon_setup.u_rsqrt.u_macro/A_ADDR*}

# The routed repair reads the layout tool's nominal extraction, while
# sign-off scales its own by 1.12 at the slow and 0.88 at the fast corner.
# On the layouts of flow 73ddd28 sign-off read 0.057 ns of setup and 0.011 ns of hold less than this flow
# on the same endpoints, so both margins cover that gap.
set routed_setup_margin 0.06
set routed_hold_margin  0.03

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set diode_cell     sg13g2_antennanp
set antenna_blocks {}
set port_diodes   0
set antenna_margin 10
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Double spacing after the detailed route on the clock, scan enable and test
# mode nets whose largest coupling to one neighbour is at least this share
# of their capacitance, pins included (floorplan document, section 5)
set control_coupling_share 0.25
