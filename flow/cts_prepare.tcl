# SRAM clock pins off the tree

# The SRAMs sample about 0.8 ns after their clock pin at the slow corner, so they are
# clocked earlier than the flip-flops. The tree is built for the flip-flops alone, and
# cts_repair.tcl hangs the SRAM clock pins back on an earlier level of it.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is on no net"
    }
    lappend ::sram_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the tree"
