# planted faults of the project's own checks on the changed top

[[fault]]
name = "eco_wide_channel"
build = "python3 tests/faults/move_component.py build/im2col_top_eco/9_final.def --name u_slice3 --by 3.024 0 --out build/im2col_top_eco/9_final.def"
command = "make eco-target-check"
says = "channel west of u_slice3"
needs = ["build/im2col_slice/*", "build/im2col_top/*", "build/im2col_top_eco/*", "build/views/*"]

[[fault]]
name = "eco_crossing_units"
patch = "tests/faults/eco_crossing_units.patch"
command = "make eco-flat-timing"
says = "FLAT FAIL func: setup slow"
needs = ["build/im2col_slice/*", "build/im2col_top/*", "build/im2col_top_eco/*", "build/views/*", "build/handoff_work/lib/*"]

[[fault]]
name = "eco_stale_chain_map"
build = "cp handoff/test/im2col_top_chains.csv handoff/test/im2col_top_eco/im2col_top_chains.csv"
command = "make eco-chain-map-check"
says = "flops 5247 in the map, 5248 in the netlist"
needs = ["build/im2col_slice/*", "build/im2col_top/*", "build/im2col_top_eco/*", "build/views/*"]

[[fault]]
name = "eco_flop_in_wrong_chain"
build = "python3 tests/faults/move_scan_flop.py build/im2col_top_eco/9_final.v build/im2col_top_eco/scan_chains.txt --from-chain 5 --to-chain 3 --position 105 --after 104 --out build/im2col_top_eco/9_final.v"
command = "make eco-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/im2col_slice/*", "build/im2col_top/*", "build/im2col_top_eco/*", "build/views/*"]

[[fault]]
name = "eco_idcode_bit29_open"
build = "sed -i -e 's/[.]D(eco_idcode_bit29_or_out)/.D(_11055_)/' build/im2col_top_eco/9_final.v"
command = "make eco-bist-svf"
says = "SDR bit 29: TDO 0, expected 1"
needs = ["build/im2col_slice/*", "build/im2col_top/*", "build/im2col_top_eco/*", "build/views/*"]

[[fault]]
name = "eco_busy_without_reset"
build = "python3 tests/reset_cut.py build/im2col_slice/9_final.v --flop '\\busy$' --out build/im2col_slice/9_final.v"
command = "make eco-reset-gate"
says = "unknown: slice ctl_busy"
needs = ["build/im2col_slice/*", "build/im2col_top/*", "build/im2col_top_eco/*", "build/views/*"]
