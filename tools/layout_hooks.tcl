# laypnr settings for the clock tree and routing stages, sourced by those
# scripts when LAYOUT_HOOKS names this file

# laypnr's repairs buffer nets against crosstalk by default, which no limit
# asks for and which cost thousands of buffers on one large top. Those cures
# stay off.
set_signoff_parts -noise_cures 0
