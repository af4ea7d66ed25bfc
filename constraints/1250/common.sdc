# CLOCKS

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a single typical Liberty view, used at every corner, so
# they get twice the cell margin.
set macro_masters [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $macro_masters
set_timing_derate -late -cell_delay 1.10 $macro_masters

# MODE

if {$mode eq "shift"} {
    # Shift mode: every scan flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Func mode: scan flops take D and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS

# Timing views for integration are written without driving cells
# (flow/abstract.tcl sets TIMING_VIEW), since the chip's drivers are added
# to the view's arcs there.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Before
# the clock tree is built this is the ideal clock edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# PIXEL STREAM (clk, west edge)

set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_edge -max 310 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 310 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# RESULT STREAM (clk, east edge)

set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -max 445 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
set_input_delay {*}$core_edge -max 445 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# APB (pclk, east edge)

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift" || [info exists ::env(SCAN_ENABLE_FREE)]} {
    set_input_delay {*}$core_edge -max 4500 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$core_edge -max 4500 $scan_inputs
    set_input_delay {*}$core_edge -min 0 $scan_inputs
    set_output_delay {*}$core_edge -max 4500 $scan_outputs
    set_output_delay {*}$core_edge -min 0 $scan_outputs
}

if {$mode eq "func" && [info exists ::env(SCAN_ENABLE_FREE)]} {
    # The flow leaves scan_en free, so that the shift paths are timed and get
    # hold repair, while clk runs at the func period. Scan ports and scan_en
    # keep their 10 ns shift budgets, so their paths get eleven core cycles
    # instead of one. Hold stays at the launch edge, as in shift mode.
    set shift_ports [concat [get_ports scan_en] $scan_inputs]
    set_multicycle_path -setup 11 -from $shift_ports
    # Hold of the multicycle above, see there.
    set_multicycle_path -hold -end 10 -from $shift_ports
    # Setup of the multicycle above, on the scan outputs.
    set_multicycle_path -setup 11 -to $scan_outputs
    # Hold of the multicycle above, see there.
    set_multicycle_path -hold -end 10 -to $scan_outputs
} elseif {$mode eq "func"} {
    # In func mode scan_out still shows the last flop of each chain, a clk
    # flop in every chain. It has no budget in this mode, so its wire is only
    # bounded by one core period.
    set_max_delay $core_bound -ignore_clock_latency -to $scan_outputs

    # scan_in reaches only SI pins, which func mode ignores but still times.
    # It has no budget in this mode, so its wire is bounded like scan_out.
    set_max_delay $core_bound -ignore_clock_latency -from $scan_inputs
}

if {$mode eq "func"} {
    # The latches exist once the chains are stitched.
    set lockup [get_cells -quiet scan_lockup_clk]
    if {[llength $lockup]} {
        # The chain steps from clk into pclk through the lockup latch
        # scan_lockup_clk, which drives only the SI pin of the first pclk
        # flop. SE is low in func mode, but the SI check stays timed, so the
        # step is bounded like the other crossings.
        set_max_delay $core_bound -ignore_clock_latency -from $lockup -to [get_clocks pclk]
        # Scan step across the clocks, see above.
        set_false_path -hold -from $lockup -to [get_clocks pclk]
    }
    set lockup [get_cells -quiet scan_lockup_pclk]
    if {[llength $lockup]} {
        # The chain steps back into clk through scan_lockup_pclk, which
        # drives only the SI pin of one clk flop, and is bounded the same way.
        set_max_delay $core_bound -ignore_clock_latency -from $lockup -to [get_clocks clk]
        # Scan step across the clocks, see above.
        set_false_path -hold -from $lockup -to [get_clocks clk]
    }
}

# RESETS

# rst_n and presetn are asynchronous. Their input delay only gives
# check_setup a start point, and the bounds below are what hold them.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]

# rst_n is asynchronous and enters the core reset synchronizer only. Its
# wire delay is bounded by one core period and it has no hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# Asynchronous reset input, see above.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# presetn is asynchronous and enters two synchronizers, one in pclk for
# apb_if and one in clk for the core side of the handshake.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports presetn] -to [get_clocks {clk pclk}]
# Asynchronous reset input, see above.
set_false_path -hold -from [get_ports presetn] -to [get_clocks {clk pclk}]

# APB HANDSHAKE

set request_stage [get_pins *u_sync_req?meta*/D]
# The request level crosses into clk through u_sync_req. The bound keeps its
# wire within one core period, so the synchronizer sees a clean settling time.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks pclk] -to $request_stage
# Synchronized request, see above.
set_false_path -hold -from [get_clocks pclk] -to $request_stage

set request_fields [get_cells {u_apb?req_addr* u_apb?req_write* u_apb?req_wdata*}]
# Address, write data and direction are held by apb_if from before the
# request rises until the acknowledge has been seen, and the core samples them
# two clk edges after the request. Bounding them to one core period keeps them
# ahead of the synchronized request.
set_max_delay $core_bound -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# Held request fields, see above.
set_false_path -hold -from $request_fields -to [get_clocks clk]

set acknowledge_stage [get_pins *u_sync_ack?meta*/D]
# The acknowledge level crosses into pclk through u_sync_ack.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
# Synchronized acknowledge, see above.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage

set acknowledge_fields [get_cells {u_regs?ack_rdata* u_regs?ack_error*}]
# Read data and the error bit are held by core_regs while the acknowledge is
# high, and apb_if samples them two pclk edges after it. The same bound keeps
# them ahead of the synchronized acknowledge.
set_max_delay $core_bound -ignore_clock_latency -from $acknowledge_fields -to [get_clocks pclk]
# Held acknowledge fields, see above.
set_false_path -hold -from $acknowledge_fields -to [get_clocks pclk]

# INTERRUPT

set interrupt_stage [get_pins *u_sync_irq?meta*/D]
# The interrupt level crosses into pclk through u_sync_irq.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to $interrupt_stage
# Synchronized interrupt level, see above.
set_false_path -hold -from [get_clocks clk] -to $interrupt_stage
