# planted faults of the project's own checks at this level

[[fault]]
name = "wide_channel"
build = "python3 tests/faults/move_component.py build/im2col_top_16/9_final.def --name u_slice3 --by 3.024 0 --out build/im2col_top_16/9_final.def"
command = "make COLUMNS=16 target-check"
says = "channel west of u_slice3"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*"]

[[fault]]
name = "missing_bump"
patch = "tests/faults/missing_bump_16.patch"
command = "make COLUMNS=16 bump-check"
says = "differs from the grid"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*"]

[[fault]]
name = "slice_clock_via"
build = "python3 tests/faults/resistive_via.py build/im2col_slice_16/9_final.spef --net clknet_leaf_38_clk --ohms 5000 --out build/im2col_slice_16/9_final.spef"
command = "make COLUMNS=16 flat-timing"
says = "hold fast -"
release = true
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*", "build/handoff/im2col_top_16/*"]

[[fault]]
name = "scan_flop_in_wrong_chain"
build = "python3 tests/faults/move_scan_flop.py build/im2col_top_16/9_final.v build/im2col_top_16/scan_chains.txt --from-chain 3 --to-chain 5 --position 200 --out build/im2col_top_16/9_final.v"
command = "make COLUMNS=16 scan-shift-final-top"
says = "SCAN SHIFT FAIL"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*"]

[[fault]]
name = "bank_stuck_cell"
patch = "tests/faults/bank_stuck_cell.patch"
command = "make COLUMNS=16 bist-svf"
says = "(bank 3 fail flag): TDO 1, expected 0"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*"]

[[fault]]
name = "busy_without_reset"
build = "python3 tests/reset_cut.py build/im2col_slice_16/9_final.v --flop '\\busy$' --out build/im2col_slice_16/9_final.v"
command = "make COLUMNS=16 reset-gate"
says = "unknown: slice ctl_busy"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*"]
