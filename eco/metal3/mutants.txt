# ============================================================================
# mutants.txt
# Mutants of the release 1.3 RTL change
# ============================================================================
# number  name  [expected verdict, caught unless given]

# RATIO read value
1   read_bit8_stuck0
2   read_bit8_stuck1

# RATIO.REJECT_SINGLE register
3   write_stuck0
4   write_stuck1
5   write_bit7
6   write_held
7   reset_lost

# engine copy taken on Load entry
8   copy_stuck0
9   copy_stuck1
10  copy_inverted
11  copy_held
# The copy is loaded at every Load entry, also at the one that the enable
# bit starts after a core reset, and the tracker reads it only for results
# of Match, which every path from reset reaches through that Load entry. Its
# reset value therefore reaches no output.
12  copy_reset_lost         equivalent
# A RATIO write in the cycle of the Load entry flips the copy, which only a
# write that meets the entry in exactly that cycle can show.
18  copy_write_collision

# ratio test of the tracker
13  reject_term_stuck1
14  reject_term_stuck0
15  reject_term_inverted
16  single_select_stuck0
17  single_select_stuck1
