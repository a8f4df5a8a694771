# dmap timing constraints, modes func, shift and flow

# Signoff names its mode in SIGNOFF_MODE, and a flow session can set MODE. The mode
# flow, the default, has the functional clocks with scan_en left free and timed, so
# that the flow also repairs the hold of the scan shift paths.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::MODE]} {
    set sdc_mode $::MODE
}
if {$sdc_mode ni {func shift flow}} {
    error "dmap.sdc: unknown mode $sdc_mode"
}

# Periods and port budgets of release 2.0, in ns. The decoder links keep release 1.x's
# outside delays in ns, since the decoders' ports and the top level's route across the
# FFT memories do not speed up with this block. The cell input keeps 45% of its period.
set functional_core_period 10.0
set functional_cell_period 18.08
set shift_period 40.0
set functional_setup_uncertainty {core_clk 0.300 cell_clk 0.543}
set edec_outside_ns 7.384
set cdec_outside_ns 4.544
set cell_outside_fraction 0.45

# Scan shift keeps release 1.x's own port budgets, as fractions of the shift period.
set shift_edec_fraction 0.65
set shift_cdec_fraction 0.40

# clocks
if {$sdc_mode eq "shift"} {
    set core_period $shift_period
    set cell_period $shift_period
    set setup_uncertainty {core_clk 1.2 cell_clk 1.2}
    set edec_outside [expr {$shift_edec_fraction * $core_period}]
    set cdec_outside [expr {$shift_cdec_fraction * $core_period}]
} else {
    set core_period $functional_core_period
    set cell_period $functional_cell_period
    set setup_uncertainty $functional_setup_uncertainty
    set edec_outside $edec_outside_ns
    set cdec_outside $cdec_outside_ns
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cell_clk -period $cell_period [get_ports cell_clk]
dict for {clock value} $setup_uncertainty {
    set_clock_uncertainty -setup $value [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {$sdc_mode eq "shift"} {
    # Scan shift runs with the reset synchronizers bypassed by their reset ports.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional use and the flow keep the reset synchronizers in the reset paths.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
    # Functional use holds the scan enable low, which opens no clock gate and selects no scan data.
    set_case_analysis 0 [get_ports scan_en]
}

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cell_outside [at_mean_arrival cell_clk]

# cell input, west edge
set cell_inputs [get_ports {cell_valid cell_cfg cell_data[*]}]
set_input_delay {*}$cell_outside -max [expr {$cell_outside_fraction * $cell_period}] $cell_inputs
set_input_delay {*}$cell_outside -min 0.0 $cell_inputs
set_output_delay {*}$cell_outside -max [expr {$cell_outside_fraction * $cell_period}] [get_ports cell_ready]
set_output_delay {*}$cell_outside -min 0.0 [get_ports cell_ready]

# core decoder link, north edge
set cdec_inputs [get_ports {cdec_llr_ready cdec_ext_valid cdec_ext_data[*]}]
set cdec_outputs [get_ports {cdec_llr_valid cdec_llr_last cdec_llr_data[*] cdec_ext_ready}]
set_input_delay {*}$core_outside -max $cdec_outside $cdec_inputs
set_input_delay {*}$core_outside -min 0.0 $cdec_inputs
set_output_delay {*}$core_outside -max $cdec_outside $cdec_outputs
set_output_delay {*}$core_outside -min 0.0 $cdec_outputs

# enhanced decoder link, east edge
set edec_inputs [get_ports {edec_llr_ready edec_ext_valid edec_ext_data[*]}]
set edec_outputs [get_ports {edec_llr_valid edec_llr_last edec_llr_data[*] edec_ext_ready}]
set_input_delay {*}$core_outside -max $edec_outside $edec_inputs
set_input_delay {*}$core_outside -min 0.0 $edec_inputs
set_output_delay {*}$core_outside -max $edec_outside $edec_outputs
set_output_delay {*}$core_outside -min 0.0 $edec_outputs

# Scan ports: chain 0 runs on cell_clk and chains 1 to 7 on core_clk. We give them
# 40% of their clock's period outside the block.
set_input_delay {*}$cell_outside -max [expr {0.40 * $cell_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$cell_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$cell_outside -max [expr {0.40 * $cell_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$cell_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# scan enable, which reaches registers and clock gates in both domains
# In shift both clocks run from the tester's one source, so the enable takes one budget,
# counted from the core_clk registers, which hold most of its loads. The cell_clk
# registers' tree is shorter, which leaves its hold check from core_clk with margin.
if {$sdc_mode ne "func"} {
    set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
    # With the functional periods the two clocks are unrelated, so the enable's paths into
    # cell_clk are left to mode shift, where both clocks have one period.
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cell_clk]

    # The flow keeps scan_en timed for the hold of the shift paths only. Its setup is
    # timed at the 40 ns shift period in mode shift, and no functional path uses it.
    set_false_path -setup -from [get_ports scan_en]
}

# crossings between core_clk and cell_clk
set crossing_bound $functional_core_period
set pointer_sync_inputs [get_pins {u_cell_fifo/u_*_pointer_sync/first_stage*/D}]
set reset_sync_inputs [get_pins {u_*_side_*_reset/first_stage*/D}]
set fifo_words [get_cells {u_cell_fifo/entry*}]

# A Gray pointer changes one bit at a time and is sampled by a two-flop synchronizer
# in the other domain. Its bits must arrive within one core_clk period of each other,
# and a hold check between unrelated clocks means nothing.
set_max_delay $crossing_bound -ignore_clock_latency -to $pointer_sync_inputs
set_false_path -hold -to $pointer_sync_inputs

# A FIFO word is written two synchronizer stages before the core side can see the
# write pointer that covers it, so its read is bounded like the pointers and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Each domain sees both reset ports through two-flop synchronizers of its own, which
# take the ports as asynchronous data.
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_sync_inputs
set_false_path -hold -to $reset_sync_inputs

# The reset ports are asynchronous. They clear the reset synchronizers directly
# (and every register through the bypass in test mode), so they get a bound and no
# hold check. The input delay of zero only makes their paths start, since OpenSTA
# times nothing from an input without one.
set reset_ports [get_ports {core_rst_n cell_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock cell_clk [get_ports cell_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
