# Clock tree of the tile: built after placement, with the routing stage.
