# Synthesis widened the two-word shift register u_score.slot into one memory word, and merged
# u_exp2diff.result[13] into the always equal result[12], so the sign-off RTL comparison found no
# partner for either. Mapping the array to flops ahead of the memory passes and keeping the result
# register keeps both names.
yosys proc {kve_bank_score*}
yosys memory_dff {kve_bank_score*}
yosys memory_collect {kve_bank_score*}
yosys memory_map {kve_bank_score*/slot}

yosys proc {kve_exp2diff*}
yosys setattr -set keep 1 {kve_exp2diff*/w:result} %ci1 {kve_exp2diff*/t:$*dff*} %i
