# Settings of the router's own, read by the six-engine top's layout stages.
# Its repair also buffers nets against crosstalk, which no limit asks for.
# Over the hardened engines that took 25,000 buffers at global route and
# overflowed it, so it is off.
set_signoff_parts -noise_cures 0
