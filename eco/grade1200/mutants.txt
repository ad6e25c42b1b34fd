# ============================================================================
# mutants.txt
# Mutants of the release 2.0 RTL change
# ============================================================================
# number  name  [expected verdict, caught unless given]

# front entry clock gate
1   front_open_stuck0
2   front_open_stuck1
3   front_open_empty_only
4   front_open_consume_only
10  front_open_inverted

# back entry clock gate
5   back_open_stuck0
6   back_open_stuck1
7   back_open_held_lost
# The extra opening comes in a cycle that consumes the front entry. The back
# entry is empty then, and it stays empty, because back_valid_next is
# back_load, which needs the front entry held. So the written beat is never
# read, and the next beat that sets back_valid is written in its own cycle.
8   back_open_consume_lost      equivalent
# The extra opening comes with the front entry empty, so the back entry is
# empty too and stays empty for the same reason.
9   back_open_front_lost        equivalent

# both gates
11  gates_swapped
