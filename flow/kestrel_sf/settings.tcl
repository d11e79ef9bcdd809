# libraries
set macro_masters {fakeram_256x128 fakeregfile_32x46}
set blocks {ksf_bank}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICGx*DC_*}

# floorplan
# the die's width follows from the banks and the east column
set column_width 48.4
set die_height 155.52
set north_margin 1.35
set west_margin 2.16
set bank_channel 8.0
# the bank's width and an 8 um channel, rounded up to 0.432 um, the least
# common multiple of the M3 (0.036) and M5 (0.048) pitches and the site, so
# that every copy's pins lie on the top's tracks; fixed at RTL freeze
set bank_pitch 93.744
# the south rail and its via stacks keep clear of the pins
set south_margin 0.54
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set pin_layers {M3 M5 M4}
set south_pin_layers {M3 M5}
# M6 holds the supply straps, which run out to the west and east edges
set side_pin_layers {M4}
set clock_pin_layer M5
set clock_pin_x 4.0

# pins by edge
set west_ports {scan_en scan_mode scan_in* scan_out* apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
set south_ports {rst_n req0_valid req0_data* req0_ready rsp0_valid rsp0_data* rsp0_ready req1_valid req1_data* req1_ready rsp1_valid rsp1_data* rsp1_ready}
set east_ports {bi_valid bi_data* bi_credit bi_link_up}

# scan; the synchronizers' flops stay plain
# chains 0 to 31 are the banks' own, bank b's chain c on port 8b+c
set scan_chains {32 clk 33 clk 34 clk 35 clk 36 clk 37 clk 38 clk 39 clk 40 apb_clk}
set scan_exclude {*sync.stage1* *sync.stage2*}
set scan_max_length 1000

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set supply_pin_layer M7

# clock tree
# no skew on purpose, so that repair keeps the balanced tree
set clock_max_skew 0
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# the kit's limit is 60 ps at typical, and the tree is built to meet it at SS
set clock_max_slew 55
# where the SRAMs take their clock (see cts.tcl)
set sram_clock_source leaf
# the SRAMs' own clock gates drive 25 fF each
set sram_gate ICGx4_ASAP7_75t_L

# repair
# sign-off's setup reads up to 20 ps below the flow's on the long bank-to-bank
# paths, and flat hold at the ports up to 10 ps below the top's alone
set setup_margin 25
# the stock list's *xp* bars the hold cells too; repair frees them for hold alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 15

# placement
set place_density 0.60
# timing-driven placement keeps its buffers and sizes
set place_keep_resize 1
