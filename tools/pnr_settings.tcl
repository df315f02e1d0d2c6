# Place-and-route tool settings

# Keep the repair from buffering against crosstalk, which no limit asks for
set_signoff_parts -noise_cures 0
