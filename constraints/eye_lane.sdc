# Travertine-EYE lane partition, in ps and fF

# Mode
# Sign-off sets SIGNOFF_MODE; synthesis and the layout read the functional mode.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# Speed grade
# The 18 Gsym/s grade's configurations set GRADE; the layout and the own
# checks read it from the environment. The default is the 17 Gsym/s part.
set grade 17g
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {$grade ni {17g 18g}} {
    error "GRADE is 17g or 18g, not $grade"
}
set grade18 [expr {$grade eq "18g"}]

# Clocks
if {$shift} {
    create_clock -name lane_clk -period 10000 [get_ports lane_clk]
    create_clock -name core_clk -period 10000 [get_ports core_clk]
} elseif {$grade18} {
    create_clock -name lane_clk -period 888.89 [get_ports lane_clk]
    create_clock -name core_clk -period 833.33 [get_ports core_clk]
} else {
    create_clock -name lane_clk -period 941.18 [get_ports lane_clk]
    create_clock -name core_clk -period 888.89 [get_ports core_clk]
}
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

# Test mode
# Shift mode holds the scan enable and test mode high, the functional mode low.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# The partition's ports meet the top's own through its port buffers and
# wires, so its budgets are the top's plus what lies between:
#   ADC input, from the lane clock pin: the top's 430/50 ps, plus up to 10 ps
#   more data buffer than clock buffer at the top (max 440, min 40).
#   Phase code, from the lane clock pin: the top's 420 ps, plus about 30 ps of
#   the top's clock port buffer and 30 ps of its data port buffer (480).
#   North inputs from axi_regs on cfg_clk, at the west edge: launch 60 ps,
#   up to 300 um of buffered wire to lane 3 about 160 ps with derate, 100 ps
#   of core and cfg clock skew and about 180 ps of margin (500, leaving 362
#   inside). At 18 Gsym/s the core period is 55.6 ps shorter; the outside
#   keeps its 320 ps and 160 ps of margin (480, leaving 328 inside, where
#   the input's hold buffers and the register port's decode take about 310).
#   North outputs to the bins in the memory arm, 100 to 200 um away, and to
#   axi_regs: wire about 110 ps, bin logic about 250 ps, setup 30 ps and
#   100 ps of skew, with margin (600, leaving 262 for clock-to-output). At
#   18 Gsym/s the outside keeps its 490 ps and 110 ps of margin (600,
#   leaving 208 inside, where clock-to-output and the drive take about 190).
set adc [get_ports {adc_data[*] adc_valid}]
set phase [get_ports phase_code[*]]
set north_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set north_out [get_ports {word_valid word_data[*] word_window reg_ack reg_error reg_rdata[*] lane_in_reset overflow}]

# Lane side, south edge
if {$shift} {
    set outside [at_mean_arrival lane_clk]
    set_input_delay {*}$outside -max 3000 $adc
    set_input_delay {*}$outside -min 0 $adc
    set_output_delay {*}$outside -max 3000 $phase
    set_output_delay {*}$outside -min 0 $phase
} else {
    set_input_delay -clock lane_clk -max 440 $adc
    set_input_delay -clock lane_clk -min 40 $adc
    set_output_delay -clock lane_clk -max 480 $phase
    set_output_delay -clock lane_clk -min 0 $phase
}

# Core side, north edge
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$shift ? 3000 : ($grade18 ? 480 : 500)}] $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max [expr {$shift ? 3000 : 600}] $north_out
set_output_delay {*}$outside -min 0 $north_out

# Scan chains, north edge
# Chain 0 is on lane_clk, chain 1 on core_clk. The tester takes 30% of the
# period outside, in every mode.
set chain 0
foreach clock {lane_clk core_clk} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $budget [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    if {$grade18 && !$shift} {
        # At 18 Gsym/s the top times a chain's output from the partition's
        # clock pin on its timing view, through up to 150 ps of its own
        # buffers and wire from lane 3 to the west edge. The output's budget
        # therefore counts from the clock pin here too, with 180 ps for the
        # top added to the tester's 30%.
        set_output_delay -clock $clock -max [expr {$budget + 180}] [get_ports scan_out[$chain]]
        set_output_delay -clock $clock -min 0 [get_ports scan_out[$chain]]
    } else {
        set_output_delay {*}$outside -max $budget [get_ports scan_out[$chain]]
        set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
    }
    incr chain
}

# Resets
# Each reset port is asynchronous and goes straight to a synchronizer in both
# domains, so it has no clock. A bound replaces the timing, and hold is not
# checked. The bound covers the whole reset tree, because the synchronizer's
# test bypass is built glitch-free, so the raw reset stays a timing path to
# every flop even while test_mode is held low. The input delays give the
# timer a start for these paths, on core_clk because the bypass also reaches
# lane_in_reset. In shift mode the tester drives the resets like any input,
# through the synchronizers' test bypass, so they keep their 3 ns budget
# there and get no bound.
set resets [get_ports {lane_rst_n core_rst_n}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$shift ? 3000 : 0}] $resets
set_input_delay {*}$outside -min 0 $resets
set reset_ends [concat [all_registers -data_pins] [get_pins *.u_icg/ENA]]
if {!$shift} {
    # Asynchronous reset ports: bounded, hold not checked
    set_max_delay 800 -ignore_clock_latency -from $resets -to $reset_ends
    set_false_path -hold -from $resets -to $reset_ends
}

# Window
# window_open changes on core_clk at the top and is synchronized to lane_clk
# here. The partition takes 200 ps of the 800 ps crossing bound, so that the
# four lanes see it within the top's matched branches.
set window [get_ports window_open]
set_input_delay 0 -clock core_clk $window
set_max_delay 200 -ignore_clock_latency -from $window
set_false_path -hold -from $window

# Elastic buffer
# The Gray pointers cross to two-flop synchronizers. 400 ps keeps the pointer
# round trip short enough for a depth of eight.
set wr_gray [get_cells u_buffer.wr_gray*]
set rd_gray [get_cells u_buffer.rd_gray*]
set_max_delay 400 -ignore_clock_latency -from $wr_gray -to [get_cells u_buffer.u_wr_gray_sync.stage1*]
set_max_delay 400 -ignore_clock_latency -from $rd_gray -to [get_cells u_buffer.u_rd_gray_sync.stage1*]
set_false_path -hold -from $wr_gray -to [get_clocks core_clk]
set_false_path -hold -from $rd_gray -to [get_clocks lane_clk]

# An entry is read on core_clk only after its write pointer has passed the
# synchronizer, so the data path needs a bound and no clock relation.
set entries [get_cells u_buffer.entries*]
set_max_delay 800 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

# The sticky overflow flag crosses to a synchronizer.
set overflow [get_cells u_buffer.wr_overflow*]
set_max_delay 800 -ignore_clock_latency -from $overflow -to [get_cells u_overflow_sync.stage1*]
set_false_path -hold -from $overflow -to [get_clocks core_clk]

# Register handshake
# Request and acknowledge are levels that cross to synchronizers.
set request [get_cells u_settings.request*]
set acknowledge [get_cells u_settings.acknowledge*]
set_max_delay 800 -ignore_clock_latency -from $request -to [get_cells u_settings.u_request_sync.stage1*]
set_max_delay 800 -ignore_clock_latency -from $acknowledge -to [get_cells u_settings.u_acknowledge_sync.stage1*]
set_false_path -hold -from $request -to [get_clocks lane_clk]
set_false_path -hold -from $acknowledge -to [get_clocks core_clk]

# The held access and the read data stay stable while the other side uses
# them, qualified by the synchronized request or acknowledge.
set held [get_cells {u_settings.held_write* u_settings.held_address* u_settings.held_data*}]
set read_data [get_cells u_settings.read_data*]
set_max_delay 800 -ignore_clock_latency -from $held -to [get_clocks lane_clk]
set_max_delay 800 -ignore_clock_latency -from $read_data -to [get_clocks core_clk]
set_false_path -hold -from $held -to [get_clocks lane_clk]
set_false_path -hold -from $read_data -to [get_clocks core_clk]
