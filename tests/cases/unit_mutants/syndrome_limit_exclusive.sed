# The verdict takes a failing count equal to CHECK_LIMIT as errored. Only a
# codeword whose count is exactly at the limit shows it.
# file: syndrome_check.sv
# expect: is errored, expected
s/(failing <= held_check_limit)/(failing < held_check_limit)/
