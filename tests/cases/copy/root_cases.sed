# Points the bench's data at the root's cases, which expect release 1.2
# expect: bench.data tests/cases
s|"build/loss_hold/copy/tests/cases"|"tests/cases"|
