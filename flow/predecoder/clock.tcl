# Clock tree of the top: built after placement, with the routing stage.
