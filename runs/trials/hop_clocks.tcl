# Trial outside the flow (runs/layout_run12.rst, section Detailed routing): scan hops by whether the launch and
# capture registers share a clock net, and whether hold buffers stand on the hop.
# usage: DB=build/rge/5_1_grt.odb openroad -no_init -exit runs/trials/hop_clocks.tcl
read_db $::env(DB)
set block [ord::get_db_block]
# for each SDFH flop: its SI source through hold buffers back to a flop QN, compare CLK nets
set same_buf 0; set same_nobuf 0; set diff_buf 0; set diff_nobuf 0; set other 0
array set bufcount {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { incr other; continue }
  set nbuf 0
  set src ""
  while {1} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} break
    set di [$drv getInst]
    if {[string match hold* [$di getName]] || [string match *BUF* [[$di getMaster] getName]] && ![string match SDFH* [[$di getMaster] getName]]} {
      if {[string match hold* [$di getName]]} { incr nbuf }
      set net [[$di findITerm A] getNet]
      if {$net eq "NULL"} break
      continue
    }
    set src $di
    break
  }
  if {$src eq "" || ![string match SDFH* [[$src getMaster] getName]]} { incr other; continue }
  set c1 [[$src findITerm CLK] getNet]
  set c2 [[$inst findITerm CLK] getNet]
  if {$c1 eq $c2} {
    if {$nbuf} { incr same_buf } else { incr same_nobuf }
  } else {
    if {$nbuf} { incr diff_buf } else { incr diff_nobuf }
  }
}
puts "hops same clock net: with hold buffers $same_buf, without $same_nobuf"
puts "hops different clock nets: with hold buffers $diff_buf, without $diff_nobuf"
puts "other (port-fed or unresolved): $other"
