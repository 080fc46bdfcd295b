# committed views of the slice, each equal to the one that make handoff builds

[[rebuilt]]
committed = "views/im2col_slice_16/*.lef"
built = "build/handoff/im2col_slice_16/*.lef"

[[rebuilt]]
committed = "views/im2col_slice_16/*.lib"
built = "build/handoff/im2col_slice_16/*.lib"

[[rebuilt]]
committed = "views/im2col_slice_16/*.sdc"
built = "build/handoff/im2col_slice_16/*.sdc"

[[rebuilt]]
committed = "views/im2col_slice_16/*_pins.csv"
built = "build/handoff/im2col_slice_16/*_pins.csv"
