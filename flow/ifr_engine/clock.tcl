# ifr_engine clock tree: not written yet, the flow stops at detailed placement for now
