# ECO rounds on the routed top: none so far.
