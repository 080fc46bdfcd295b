# planted faults of the project's own checks at this level

[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/move_component.py build/im2col_slice_16/9_final.def --name 'u_window.g_column\\[15\\].back_word\\[32\\]$_DFF_P_' --to -6 5.94 --out build/im2col_slice_16/9_final.def"
command = "make COLUMNS=16 target-check"
says = "FAIL keepout"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*"]

[[fault]]
name = "scan_flop_in_wrong_chain"
build = "python3 tests/faults/move_scan_flop.py build/im2col_slice_16/9_final.v build/im2col_slice_16/scan_chains.txt --from-chain 3 --to-chain 5 --position 600 --out build/im2col_slice_16/9_final.v"
command = "make COLUMNS=16 scan-shift-final"
says = "SCAN SHIFT FAIL"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/views/*"]

[[fault]]
name = "swapped_scan_flops"
build = "python3 tests/faults/move_scan_flop.py build/im2col_slice_16/9_final.v build/im2col_slice_16/scan_chains.txt --from-chain 3 --to-chain 3 --position 0 --after 1 --out build/im2col_slice_16/9_final.v"
command = "make COLUMNS=16 chain-map-check"
says = "chain map check of handoff/test/im2col_top_16/im2col_slice_16_chains.csv: FAIL"
needs = ["build/im2col_16/*", "build/im2col_slice_16/*", "build/im2col_top_16/*", "build/views/*"]
