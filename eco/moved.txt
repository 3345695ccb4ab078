# Start cells that the timing round of release 1.1 moved, as the frozen check
# of its sign-off run lists them, one name a line
