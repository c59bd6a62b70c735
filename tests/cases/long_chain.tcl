# A bad layout for the checker: chain 1's first flop hangs off the end of
# chain 0, so chain 0 runs on past scan_out[0] and chain 1 is empty.
# expect: scan
set block [::flow::block]
set in1 [[$block findBTerm {scan_in[1]}] getNet]
set out0 [$block findBTerm {scan_out[0]}]
set last0 [$out0 getNet]
# Hand chain 1's first flop to the end of chain 0.
foreach iterm [$in1 getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $last0
        break
    }
}
