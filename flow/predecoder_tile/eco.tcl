# ECO rounds on the routed tile: none so far.
