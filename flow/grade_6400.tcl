# The setup repair at 0.625 ns drew the buffers of the req_ inputs up to 127 um from their pins, which left up to 22 fF
# of wire on a pin, and the timing models then read hold up to 68 ps better than the flat block (runs grade-1 and
# handoff-9). Every input keeps a buffer of its own, and one that the repair still draws away goes back to its pin.
set input_buffers_at_pins 1

# With a buffer at its pin, the scan enable reaches the nearest scan enables 5.8 ps too soon for hold in shift mode at
# FF (run grade-3), so the routed hold repair times it too.
set scan_enable_hold 1
