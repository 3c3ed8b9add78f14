# Router settings of the stages after placement

# Turn off the repair's buffering against crosstalk, which no limit asks for
set_signoff_parts -noise_cures 0
