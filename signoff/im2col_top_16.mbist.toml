# mbist: a slice's whole run measures func alone, so each slice counts with
# the power of its own run of the March C- workload
[power]
macro_mw.im2col_slice_16 = 30.069
