# one line over the sessions of flat_timing.tcl

/^flat_timing: [a-z]+ [A-Z]+ (passed|FAILED),/ {
    sessions++
    if ($4 == "passed,") {
        passed++
    }
}

/^flat_timing: .* setup / {
    for (field = 1; field <= NF; field++) {
        value = $(field + 1) + 0
        if ($field == "setup" && (setup == "" || value < setup)) setup = value
        if ($field == "hold" && (hold == "" || value < hold)) hold = value
        if ($field == "skew" && (skew == "" || (value < 0 ? -value : value) > (skew < 0 ? -skew : skew))) skew = value
        if ($field == "spread" && (spread == "" || value > spread)) spread = value
    }
}

END {
    verdict = (sessions == 4 && passed == 4) ? "passed" : "FAILED"
    if (setup == "") {
        printf "flat-timing: FAILED, none of the 4 sessions could time the design\n"
    } else {
        printf "flat-timing: %s, %d of 4 sessions passed, worst setup %.1f ps, hold %.1f ps, boundary skew %.1f ps, arrival spread %.1f ps (limit 100 ps)\n", verdict, passed, setup, hold, skew, spread
    }
}
