# CLOCK TREE
# Built after placement; the settings follow with the tree stage.
