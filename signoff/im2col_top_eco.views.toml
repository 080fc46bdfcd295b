# committed views of the changed top, each equal to the one that make
# eco-handoff builds

[[rebuilt]]
committed = "views/im2col_top_eco/*.lef"
built = "build/handoff/im2col_top_eco/*.lef"

[[rebuilt]]
committed = "views/im2col_top_eco/*.lib"
built = "build/handoff/im2col_top_eco/*.lib"

[[rebuilt]]
committed = "views/im2col_top_eco/*.sdc"
built = "build/handoff/im2col_top_eco/*.sdc"

[[rebuilt]]
committed = "views/im2col_top_eco/*_pins.csv"
built = "build/handoff/im2col_top_eco/*_pins.csv"

[[rebuilt]]
committed = "views/im2col_top_eco/*_bumps.csv"
built = "build/handoff/im2col_top_eco/*_bumps.csv"
