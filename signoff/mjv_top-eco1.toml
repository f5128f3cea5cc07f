# Release 1.1: release 1.0's top with the candidate-word counter, by functional ECO
include = ["signoff/mjv_top.limits.toml", "signoff/mjv_top.common.toml", "signoff/mjv_top-eco1.frozen.toml"]
name = "mjv_top-eco1"
design = "designs/mjv_top-eco1.json"

[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# The ECO starts from release 1.0's routed and filled top, as make rebuilds it. The names that
# the ECO removes, moves or adds to the clock tree come from its own reports, in the included
# mjv_top-eco1.frozen.toml (make eco1-frozen).
[frozen]
start = "build/mjv_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the released cones that no endpoint reads any more; repair on the patched nets resizes released drivers, which the legalizer then moves; the new counter's flops, its clock gate and a copy of the window counter's two levels of clock buffers join the band's clock tree"

# Size of the patch, from its layout stage before sign-off: 405 cells from the patched
# synthesis, 3 clock buffers and 87 repair buffers added; 300 dead cells removed; 19 released
# cells resized, of which legalization can move any; 1,092 nets routed by the ECO, and in the
# first ECO build the detailed router rerouted 1.5 times the nets that it was given. Fillers are
# not counted here: the stage reports 2,100 removed under new cells and 1,443 added in the gaps.
# No hold buffer is added.
[[goal]]
figure = "cells_added"
max = 495

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 19

[[goal]]
figure = "cells_moved"
max = 19

[[goal]]
figure = "nets_rerouted"
max = 1700

# Faults planted in the bench's new checks
[[fault]]
patch = "tests/faults/candidate_count_kept_by_rst_n.patch"
build = "make eco1-sources"
fails = "bench:run/test=candidates"

[[fault]]
patch = "tests/faults/candidate_count_cleared_by_presetn.patch"
build = "make eco1-sources"
fails = "bench:run/test=candidates"

[[fault]]
patch = "tests/faults/candidate_count_misses_first_word.patch"
build = "make eco1-sources"
fails = "bench:run/test=candidates"

[[fault]]
patch = "tests/faults/candidate_count_write_accepted.patch"
build = "make eco1-sources"
fails = "bench:run/test=candidates"

[[fault]]
patch = "tests/faults/candidate_count_released_outputs.patch"
build = "make eco1-sources"
fails = "bench:run/test=candidates"

[[fault]]
patch = "tests/faults/candidate_count_read_left_done.patch"
build = "make eco1-sources"
fails = "bench:run/test=candidates"

[[fault]]
patch = "tests/faults/candidate_count_selects_window_count.patch"
build = "make eco1-sources"
fails = "bench:run/test=candidates"
