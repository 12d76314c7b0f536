# Chain 5 cut after its first flop
set buffer ""
foreach iterm [[[$block findBTerm {scan_in[5]}] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
}
set first ""
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}
