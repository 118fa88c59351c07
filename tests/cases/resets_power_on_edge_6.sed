# the power-on taken two pclk edges later, at edge 6
s/^  logic low_before;$/&\
  logic por_late;\
  logic por_later;/
s/^    por_n <= !(both_low \&\& low_before);$/    por_late <= !(both_low \&\& low_before);\
    por_later <= por_late;\
    por_n <= por_later;/
