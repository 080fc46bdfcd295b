# committed views of the slice, each equal to the one that make handoff builds

[[rebuilt]]
committed = "views/im2col_slice/*.lef"
built = "build/handoff/im2col_slice/*.lef"

[[rebuilt]]
committed = "views/im2col_slice/*.lib"
built = "build/handoff/im2col_slice/*.lib"

[[rebuilt]]
committed = "views/im2col_slice/*.sdc"
built = "build/handoff/im2col_slice/*.sdc"

[[rebuilt]]
committed = "views/im2col_slice/*_pins.csv"
built = "build/handoff/im2col_slice/*_pins.csv"
