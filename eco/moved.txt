# Start cells that the timing round of release 1.1 moved, as the frozen check
# of its sign-off run lists them, one name a line. The round of the patch
# that copies the parity cones (eco/restructured.txt) has not yet been run,
# so none is listed; start cells that the repair before routing moved come
# from its report (build/patch/repair/patch_repair.rpt).
