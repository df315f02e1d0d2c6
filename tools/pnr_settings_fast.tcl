# Place-and-route tool settings of the speed grade

# Keep the repair from buffering against crosstalk, which no limit asks for
set_signoff_parts -noise_cures 0

# Work harder on setup
# At 909 ps the first layout of the grade ended the clock tree stage with
# 170 endpoints short by up to 46 ps after the normal effort's repair.
set_effort high
