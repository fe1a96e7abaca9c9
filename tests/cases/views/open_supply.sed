# ------------------------------------------------------------------
# open_supply.sed    supply netlist with one flip-flop's VDD open
# ------------------------------------------------------------------
/^ *sg13g2_sdfrbpq_[0-9]* \\u_ahb\.state\[5\]\$_DFF_PN0_ /,/;$/ s/\.VDD(VDD)/.VDD()/
