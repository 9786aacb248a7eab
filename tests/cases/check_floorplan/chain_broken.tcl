# expect: scan chains
# Takes the scan input of the tenth flop of chain 3 off its chain.
set file [open $results/scan_chains.txt]
set chain -1
set count 0
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} continue
  if {$chain == 3 && [incr count] == 10} { set name [string trim $line] }
}
close $file
[[$block findInst $name] findITerm SI] disconnect
