# committed views of the top, each equal to the one that make handoff builds

[[rebuilt]]
committed = "views/im2col_top/*.lef"
built = "build/handoff/im2col_top/*.lef"

[[rebuilt]]
committed = "views/im2col_top/*.lib"
built = "build/handoff/im2col_top/*.lib"

[[rebuilt]]
committed = "views/im2col_top/*.sdc"
built = "build/handoff/im2col_top/*.sdc"

[[rebuilt]]
committed = "views/im2col_top/*_pins.csv"
built = "build/handoff/im2col_top/*_pins.csv"

[[rebuilt]]
committed = "views/im2col_top/*_bumps.csv"
built = "build/handoff/im2col_top/*_bumps.csv"
