# shift: a slice's whole run measures func alone, so each slice counts with
# the power of its own run of the shift workload
[power]
macro_mw.im2col_slice = 17.602
