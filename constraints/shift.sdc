# Scan shift constraints

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition 50 -clock_path [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the tile in shift: scan enable on, synchronizer bypassed, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Data transition limit
set_max_transition 100 [current_design]

# Derates by corner
# Every corner has 5% of OCV on cells and nets, and the fakeram macros, which have only a typical
# view, another 10%. Aging slows cell delays by 6% at SS and FF_aged.
if {[info exists ::SIGNOFF_CORNER]} {
  set corner $::SIGNOFF_CORNER
} else {
  set corner $::env(SIGNOFF_CORNER)
}
switch -- $corner {
  SS      -
  FF_aged { set aging 0.06 }
  TT      -
  FF      { set aging 0.0 }
  default { error "shift.sdc: unknown corner $corner" }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay [expr {1.15 + $aging}] [get_lib_cells */fakeram*]

# Add aging to the late side only
# At FF_aged the early side would be 1.01, but an early derate above 0.95 relaxes hold against the
# OCV rule. Keeping 0.95 there bounds the aged corner from the pessimistic side.
set_timing_derate -late -cell_delay [expr {1.05 + $aging}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs at 35% of the shift period
set inputs [get_ports {in*_valid in*_sop in*_type* in*_data* deq*_valid deq*_queue* scan_in*}]
set_input_delay {*}$outside -max 3500 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Outputs at 40% of the shift period
set outputs [get_ports {out*_valid out*_sop out*_type* out*_data* deq*_ready nonempty* credit* scan_out*}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# Its input delay counts from the clock edge and not from the mean arrival, because the bound
# below ignores clock latency and would otherwise be charged with the tree's delay.
set_input_delay -clock clk -max 3500 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# Bound the reset to one shift period from its pin
# The synchronizer's first stage samples it. Through the bypass it also reaches every register,
# and the tester holds it steady while the chains shift, so a bound replaces the clocked check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]

# Drop hold on the reset, which stays steady while the chains shift
set_false_path -hold -from [get_ports rst_n]
