# SCAN LOCKUP HOPS
# A lockup latch passes data only in shift, when the flops on both of its
# sides run on scan_clk. Between two functional clocks, which are
# asynchronous, the hop never carries data, so only its bound is kept. The caller
# sets lockup_cells, a pattern for the latches of one level.
foreach latch [get_cells -quiet $lockup_cells] {
  set latch_name [get_full_name $latch]
  set next_flops [get_cells -of_objects [get_fanout -from [get_pins $latch_name/Q] -endpoints_only -flat]]
  set hop_clocks {}
  foreach pin [list $latch_name/CLK {*}[lmap flop $next_flops {string cat [get_full_name $flop] /CLK}]] {
    set functional {}
    foreach clock [get_property [get_pins $pin] clocks] {
      if {[get_name $clock] ne "scan_clk"} {
        lappend functional [get_name $clock]
      }
    }
    lappend hop_clocks [lsort -unique $functional]
  }
  lassign $hop_clocks launch_clock capture_clock
  if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1 || $launch_clock eq $capture_clock} {
    continue
  }
  # Lockup hop between asynchronous functional clocks, live only in shift.
  # It keeps a loose bound, the faster period, like the other crossings.
  set_max_delay 800 -ignore_clock_latency -from [get_cells $latch_name] -to [get_clocks $capture_clock]
  # No hold relation between the two functional clocks on this hop.
  set_false_path -hold -from [get_cells $latch_name] -to [get_clocks $capture_clock]
}
