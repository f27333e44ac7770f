# Register arrays

# Map each array to registers one word at a time, before synthesis merges
# words into wide memory ports. Registers then keep the RTL's word and bit
# names (grade_delay[3][1]), which sign-off's comparison with the RTL pairs
# by name; with merged ports the refinement unit's arrays came out as
# grade_delay[0][19] and the like, and 129 registers were paired wrongly.
memory_collect
memory_map
