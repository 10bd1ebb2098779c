# Travertine-EYE top level, in ps and fF

# Mode
# Sign-off sets SIGNOFF_MODE; synthesis and the layout read the functional mode.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]
set lanes {0 1 2 3}

# Speed grade
# The 18 Gsym/s grade's configurations set GRADE; the layout and the own
# checks read it from the environment. The default is the 17 Gsym/s part,
# whose clocks the RF64 derivative (rf64) keeps.
set grade 17g
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {$grade ni {17g 18g rf64}} {
    error "GRADE is 17g, 18g or rf64, not $grade"
}
set grade18 [expr {$grade eq "18g"}]

# Clocks
if {$shift} {
    set lane_period 10000.0
    set core_period 10000.0
    set cfg_period 10000.0
} elseif {$grade18} {
    # cfg_clk is exactly two core_clk periods, so that their edges stay
    # aligned: 1666.67 ps would leave a 0.01 ps setup relation between them.
    set lane_period 888.89
    set core_period 833.33
    set cfg_period 1666.66
} else {
    set lane_period 941.18
    set core_period 888.89
    set cfg_period 1777.78
}
foreach lane $lanes {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10) / 10}] $clock
    set_clock_uncertainty -hold 8 $clock
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they get twice the design's derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Test mode
# Shift mode holds the scan enable and test mode high, the functional mode low.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane interfaces, south edge
# ADC data and phase code are source-synchronous, so they count from the lane clock pin.
foreach lane $lanes {
    set adc [get_ports [list lane${lane}_adc_data[*] lane${lane}_adc_valid]]
    set phase [get_ports lane${lane}_phase_code[*]]
    if {$shift} {
        set outside [at_mean_arrival lane${lane}_clk]
        set_input_delay {*}$outside -max 3000 $adc
        set_input_delay {*}$outside -min 0 $adc
        set_output_delay {*}$outside -max 3000 $phase
        set_output_delay {*}$outside -min 0 $phase
    } else {
        set_input_delay -clock lane${lane}_clk -max 430 $adc
        set_input_delay -clock lane${lane}_clk -min 50 $adc
        set_output_delay -clock lane${lane}_clk -max 420 $phase
        set_output_delay -clock lane${lane}_clk -min 0 $phase
    }
}

# AXI4-Lite, west edge
set axi_in [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
    s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set outside [at_mean_arrival cfg_clk]
set budget [expr {$shift ? 3000 : 800}]
set_input_delay {*}$outside -max $budget $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max $budget $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Arm and done, west edge
set outside [at_mean_arrival core_clk]
set budget [expr {$shift ? 3000 : 400}]
set_input_delay {*}$outside -max $budget [get_ports arm]
set_input_delay {*}$outside -min 0 [get_ports arm]
set_output_delay {*}$outside -max $budget [get_ports done]
set_output_delay {*}$outside -min 0 [get_ports done]

# Scan chains, west edge
# Chain 0 is on core_clk, 1 on cfg_clk, 2+2N on lane N's clock and 3+2N on lane N's core_clk.
# The tester takes 30% of the period outside, in every mode.
set chain_clocks {core_clk cfg_clk}
foreach lane $lanes {
    lappend chain_clocks lane${lane}_clk core_clk
}
set chain 0
foreach clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $budget [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max $budget [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
    incr chain
}

# Resets
# Every reset port is asynchronous and released through a synchronizer, so it
# has no clock. A bound replaces the timing, and hold is not checked. The
# input delays only give the timer a start for these paths, so they count from
# the clock's source and not from its mean arrival at the registers, which
# would take the tree's insertion out of the wire's bound. In shift mode the
# tester drives the resets like any input, through the synchronizers' test
# bypass, so they keep their 3 ns budget there and get no bound.
set reset_ports [get_ports {lane*_rst_n core_rst_n cfg_rst_n}]
if {$shift} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 3000 [get_ports {lane*_rst_n core_rst_n}]
    set_input_delay {*}$outside -min 0 [get_ports {lane*_rst_n core_rst_n}]
    set outside [at_mean_arrival cfg_clk]
    set_input_delay {*}$outside -max 3000 [get_ports cfg_rst_n]
    set_input_delay {*}$outside -min 0 [get_ports cfg_rst_n]
} else {
    set_input_delay 0 -clock core_clk [get_ports {lane*_rst_n core_rst_n}]
    set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
}
set reset_ends [concat [all_registers -data_pins] [get_pins u_bank_*.u_memory.u_macro*/*_in*] [get_pins *.u_icg/ENA]]
if {!$shift} {
    # Asynchronous reset ports, bounded to their synchronizers at the top
    set_max_delay 800 -ignore_clock_latency -from $reset_ports -to $reset_ends
    # Asynchronous reset ports have no hold check
    set_false_path -hold -from $reset_ports -to $reset_ends
}

# Lane partitions
# The partitions synchronize their resets and the window themselves. The
# partition's timing view carries each of these pins on to a check inside, so
# the bound is set through the pin and covers the whole crossing, from the
# top's port or flop to the partition's first synchronizer flop.
if {!$shift} {
    # Reset crossings into the partitions, asynchronous in the functional mode
    set_max_delay 800 -ignore_clock_latency -through [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]
    # The same reset crossings have no hold check
    set_false_path -hold -through [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]
}
# window_open reaches all four lanes from one flop, and crosses to lane_clk
# inside each partition within the 800 ps crossing bound.
set_max_delay 800 -ignore_clock_latency -through [get_pins u_lane*/window_open]
# window_open is synchronized inside each partition, so its hold is not checked
set_false_path -hold -through [get_pins u_lane*/window_open]
