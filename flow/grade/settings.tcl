# Release 1.3 settings, the 1.2 GHz speed grade, read after the flow's and
# release 1.2's
