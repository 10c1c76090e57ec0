# FIFTH BANK
# A bank instance that the top does not hold, so none of its pins or registers exist.
dict lappend instances rtb_bank u_bank4
puts "bad input: rtb_bank instance u_bank4, which the top does not hold"
