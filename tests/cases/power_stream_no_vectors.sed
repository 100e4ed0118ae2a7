# expect: the window holds no vector
# The raw macros take no write in the window, as in a run without a
# sample stream, so there is no vector rate to scale from.
/raw_mem\\\[[01]\\\]\.u_sram\.u_macro\.A_MEN)/s/{[^}]*}$/{0 0}/
