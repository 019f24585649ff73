# Hold repair repeated on its own

# The resizer's combined setup and hold repair ends its hold loop after a pass whose buffer count did not grow, and
# each undo of a buffer that would worsen a failing setup path sets that count back to zero. In trial t7 it stopped
# at -20.3 ps at FF with 308 endpoints under 0, most of its buffers kept; two calls of the hold repair alone on the
# same state ended at +0.3 ps with none under 0 and setup unchanged (runs record 029). The hold repair is therefore
# called again, at most three times, while the worst hold slack is under the margin and the last call improved it.
proc repair_hold_again {args} {
    set margin $::env(HOLD_SLACK_MARGIN)
    for {set call 1} {$call <= 3} {incr call} {
        set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$before >= $margin} {
            break
        }
        repair_timing -hold -hold_margin $margin {*}$args -verbose
        set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "repair_hold: call %d, worst hold slack %.1f to %.1f ps" $call $before $after]
        if {$after < $before + 0.5} {
            break
        }
    }
}
