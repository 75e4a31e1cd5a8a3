# spare flops of the layout and the RTL registers they store, with the same polarity
spare_046_flop u_regs.simplex$_SDFFE_PP0P_
