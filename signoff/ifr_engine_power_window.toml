# Power of ifr_engine over the window that the power bench prints
include = "signoff/ifr_engine.toml"

[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
