# Clock tree settings for laypnr's tree builder, included by flow/config.mk
#
# -max_skew bounds the spread that the builder aims at. -no_timing builds the
# tree for skew alone: with timing in view the builder skews registers on
# purpose, which the own clock report counts as spread. Without it the
# builder's skew fell from 20.5 to 16.8 ps, and the routed spread at SS from
# 31.6 to 30.2 ps (run cts-2).
# -no_inverters builds the tree of buffers alone, which the SRAM clock step
# expects when it walks the tree (flow/cts_finish.tcl).
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -no_inverters -max_skew 30 -no_timing
