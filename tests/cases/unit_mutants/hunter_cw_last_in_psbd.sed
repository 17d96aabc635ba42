# The last-word tag also rises at PSBd word 3, where the word count of the
# codeword stands at 359. No codeword is open there, so the top-level bench
# sees nothing, but the hunter's bench compares the tag itself.
# file: sync_hunter.sv
# expect: al_cw_last: got
/assign tag_cw_last/s/(pos_q\[16:2\] != '0)/1'b1/
