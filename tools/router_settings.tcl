# Router settings

# Turn off the router's cures against crosstalk. No limit of the
# specification asks for them, and they buffer resets, SRAM inputs and wires
# over the SRAMs, which can overflow the channels.
set_signoff_parts -noise_cures 0
