# ------------------------------------------------------------------
# reserved_bits.txt
# Reserved request bits, as spare gates
# ------------------------------------------------------------------

# Every spare input is tied low, so an input that a line leaves out
# stays at 0. A net named port:P is port P's own net, and buffered:P
# the net behind the port's input buffer. Other names are new nets.
#
# clear is high when no reserved bit but 25 is set, keep_0 and keep_1
# when none is, and the intake then loads length bit N from
# length_N, which is the request's bit N while keep is high and 0 while
# it is low. keep comes from two multiplexers, each driving three cut
# gates, because one drove all six over 0.4 mm with a 0.41 ns slew.

# Port buffers
# gate          type    output            inputs
reserved_23     buf4    eco_reserved_23   A=port:ping_data[23]
reserved_24     buf4    eco_reserved_24   A=port:ping_data[24]
reserved_25     buf4    eco_reserved_25   A=port:ping_data[25]
reserved_26     buf4    eco_reserved_26   A=port:ping_data[26]
reserved_27     buf4    eco_reserved_27   A=port:ping_data[27]
reserved_28     buf4    eco_reserved_28   A=port:ping_data[28]
reserved_29     buf4    eco_reserved_29   A=port:ping_data[29]
reserved_30     buf4    eco_reserved_30   A=port:ping_data[30]
reserved_31     buf4    eco_reserved_31   A=port:ping_data[31]

# OR of the reserved bits. The pins of bits 23 to 25 stand at the
# south-east corner and those of 26 to 31 at the north-east one, so the
# first gates pair bits of one corner, and bit 25 joins last.
none_0          nor2    eco_none_0        A=eco_reserved_23 B=eco_reserved_24
none_1          nor2    eco_none_1        A=eco_reserved_26 B=eco_reserved_27
none_2          nor2    eco_none_2        A=eco_reserved_28 B=eco_reserved_29
none_3          nor2    eco_none_3        A=eco_reserved_30 B=eco_reserved_31
any_0           nand2   eco_any_0         A=eco_none_0 B=eco_none_1
any_1           nand2   eco_any_1         A=eco_none_2 B=eco_none_3
clear           nor2    eco_clear         A=eco_any_0 B=eco_any_1
keep_0          mux2    eco_keep_0        A0=eco_clear S=eco_reserved_25
keep_1          mux2    eco_keep_1        A0=eco_clear S=eco_reserved_25

# Cleared length bits
cut_17          nand2   eco_cut_17        A=buffered:ping_data[17] B=eco_keep_0
cut_18          nand2   eco_cut_18        A=buffered:ping_data[18] B=eco_keep_0
cut_19          nand2   eco_cut_19        A=buffered:ping_data[19] B=eco_keep_0
cut_20          nand2   eco_cut_20        A=buffered:ping_data[20] B=eco_keep_1
cut_21          nand2   eco_cut_21        A=buffered:ping_data[21] B=eco_keep_1
cut_22          nand2   eco_cut_22        A=buffered:ping_data[22] B=eco_keep_1
length_17       inv     eco_length_17     A=eco_cut_17
length_18       inv     eco_length_18     A=eco_cut_18
length_19       inv     eco_length_19     A=eco_cut_19
length_20       inv     eco_length_20     A=eco_cut_20
length_21       inv     eco_length_21     A=eco_cut_21
length_22       inv     eco_length_22     A=eco_cut_22

# Intake loads moved to the patch
# net                     to
move buffered:ping_data[17]  eco_length_17
move buffered:ping_data[18]  eco_length_18
move buffered:ping_data[19]  eco_length_19
move buffered:ping_data[20]  eco_length_20
move buffered:ping_data[21]  eco_length_21
move buffered:ping_data[22]  eco_length_22
