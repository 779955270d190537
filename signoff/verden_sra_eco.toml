include = ["signoff/verden_sra.limits.toml", "signoff/verden_sra.common.toml"]
name = "verden_sra_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# release 1.1's routed block is the start
# Fill gives way to the frame counter's cells, which are legalized into the gaps that it leaves, and is placed again
# around them. The frozen check does not count fill as placement (run 48: an exception for FILLER_* matched no
# change and failed as unused), so no exception is listed.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the ECO's own bounds
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# the nets whose wires the ECO removes: 1,615 by the ECO script (every net on a new cell, every net whose pins
# changed, every net with a wire on M1 to M3 within 0.2 um of a new cell) and 25 by the repair stage around its
# hold buffer (run 48); the block specification derives it
[[goal]]
figure = "nets_rerouted"
max = 1640

# review cases planted as faults; each must fail the bench run named
# review r1: the buffer switch is taken when the marker leaves the write stage, not at acceptance
[[fault]]
patch = "tests/cases/r1_late_buffer_switch.patch"
build = "make eco-src"
fails = "bench:run/test=markers"

# review r2: no forward of a write-back that lands on the word an event is reading
[[fault]]
patch = "tests/cases/r2_missing_forward.patch"
build = "make eco-src"
fails = "bench:run/test=scatter"

# review r3: no admission rule keeps the waits of a lane within the 7-cycle bound
[[fault]]
patch = "tests/cases/r3_no_admission_bound.patch"
build = "make eco-src"
fails = "bench:run/test=scatter"

# review s1: the hand-over to the row reader waits for the marker but not for the lanes
[[fault]]
patch = "tests/cases/s1_hand_over_before_lanes.patch"
build = "make eco-src"
fails = "bench:run/test=markers"

# review s4: evt_ready is not held low after a core reset until an apply write
[[fault]]
patch = "tests/cases/s4_ready_before_apply.patch"
build = "make eco-src"
fails = "bench:run/test=core_reset"

# release 1.2's hand-off views, written by 'make eco-views' and copied by 'make eco-views-commit'
[[rebuilt]]
committed = "views/eco/verden_sra.lef"
built = "build/eco/flow/views/verden_sra.lef"

[[rebuilt]]
committed = "views/eco/verden_sra_slow.lib"
built = "build/eco/flow/views/verden_sra_slow.lib"

[[rebuilt]]
committed = "views/eco/verden_sra_fast.lib"
built = "build/eco/flow/views/verden_sra_fast.lib"

[[rebuilt]]
committed = "views/eco/verden_sra.sdc"
built = "build/eco/flow/views/verden_sra.sdc"
