# Release 2.1 on release 2.0's spare gates: status_code[1] takes
# stop_code[1] | (stop_code[2] & ~stop_code[0] & ~first_iteration), so a zero p . q after a
# completed iteration ends with PRECISION_LIMIT (6).
#
# The inputs are taken from the inverters beside the flops (whose wires stay on M2 and M3)
# and from stop_code[1]'s QN, so that only the moved load's old branch reaches above M3.
# Three gates of cluster x10y03 do it: NOR2, then two NAND2.
#
# spare gate            function  pin=net (INSTANCE/PIN names the net on that pin)
spare_x10y03_nor2_0     nor2      A=_080817_/Y B=_080973_/Y Y=eco_later_even
spare_x10y03_nand2_0    nand2     A=_080819_/Y B=eco_later_even Y=eco_precision_limit_n
spare_x10y03_nand2_1    nand2     A=u_dot_divide.stop_code[1]$_SDFFE_PP0P_/QN B=eco_precision_limit_n Y=eco_stop_status_1

# Loads moved to a new net: the data input of status_code[1]'s hold mux
load  _106890_/B3  eco_stop_status_1
