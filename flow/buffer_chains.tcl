# REBUFFER CHAINS
# repair_timing can string long chains of small rebuffer cells on a side
# path and then fail on it. Every rebuffer cell that only a rebuffer cell
# drives, with nothing else on the net between them, is removed.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if { $input == "NULL" || [llength [$input getITerms]] != 2 } {
    continue
  }
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
      lappend chained [$inst getName]
    }
  }
}
puts "buffer_chains: [llength $chained] chained rebuffer cells removed"
# remove_buffers with no name strips every buffer, the clock tree too.
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
}
