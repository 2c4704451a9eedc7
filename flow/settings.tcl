# LIBRARIES
set DESIGN_NAME ogma_txs
set vt_list {RVT LVT SLVT}
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46 fakeram_32x46}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set data_dont_use {*_ASAP7_75t_SL}          ;# SLVT kept for the clock tree

# FLOORPLAN
set CORE_UTILIZATION 52                     ;# percent, judged on the routed design
set cell_area_growth 1.26                   ;# scan, clock tree, repair and hold: 1.256 measured on the routed design
set die_aspect_ratio 1.5                    ;# width over height
set CORE_MARGIN 1.08                        ;# four rows, twenty sites
set CORE_ROWS 810                           ;# outline frozen with the rate-on bits: die 331.29 x 220.86 um
set CORE_SITES 6095
set PLACE_SITE asap7sc7p5t

# MACROS
set macro_halo 2.0
set channel_width 8.0
set channel_mouth_depth 6.0
set flush_gap 0.27                          ;# closer to the core edge than a row counts as flush
set macro_band_gap 20.0                     ;# keeps rows beside macros over 14 um, so they get taps
set queue_state_master fakeregfile_128x64
set queue_rate_master fakeram7_128x64
set tenant_state_master fakeregfile_32x46
set tenant_rate_master fakeram_32x46
set macro_stack_gap 0.48                    ;# end pins of stacked macros need room from the next one's metal
set queue_rate_upper_count 3                ;# queue rate column is split for the activation pins
set tenant_offset_from_centre 10.0
set register_strip_height 16.0              ;# below the tenant rate row
set allowed_macro_orientations {R0 MY}

# PINS
set IO_PLACER_H M4
set IO_PLACER_V M5
# pattern, edge, start and end as shares of the edge
set pin_regions {
  {act_*      left   0.25 0.75}
  {crd_valid  right  0.50 1.00}
  {gnt_*      right  0.50 1.00}
  {len_*      right  0.50 1.00}
  {clk        bottom 0.49 0.51}
  {rst_n      bottom 0.45 0.55}
  {reg_*      bottom 0.52 0.90}
  {scan_*     bottom 0.35 0.49}
}

# TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}           ;# width, spacing, pitch, offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 2.656 10.8 2.528}       ;# under every M9 strap and halfway between
set m8_strap {1.6 1.6 7.2 2.0}              ;# three pairs to each M9 pair
set m9_strap {1.6 1.6 21.6 2.0}
set macro_m5_strap {0.12 0.072 1.08 0.3}    ;# over the macros' M4 supply pins
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_pin_layers {M9}

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_chain_count 8
set scan_clocks {clk clk clk clk clk clk clk reg_clk}  ;# clock of each chain, by index
set scan_async_inputs {rst_n reg_rst_n}
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACE
set PLACE_DENSITY 0.62

# CLOCK TREE
set macro_clock_pins {clk rclk wclk}
set macro_clock_lead 10                     ;# ps ahead of the median flop, for hold at the macro inputs
set macro_clock_buffer BUFx12f_ASAP7_75t_SL ;# two macro clock pins are about 50 fF
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_pattern ICG*
set clock_gate_master ICGx3_ASAP7_75t_L
set clock_gate_max_load 16                  ;# flops behind one gate, the tree's last level
set cts_sink_cluster_size 16
set hold_margin 10                          ;# ps
set clock_insertion_limit 350               ;# ps, macro clock pins included
set clock_skew_limit 80

# ROUTE
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set ROUTING_LAYER_ADJUSTMENT 0.25
set route_hold_rounds 3
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}  ;# in every threshold voltage
