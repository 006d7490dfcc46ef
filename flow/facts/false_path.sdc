set_false_path -from [get_nets {proc_word[0]}] -to [get_nets {vout[0].word[0]}]
