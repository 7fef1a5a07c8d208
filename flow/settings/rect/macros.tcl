# RECTANGULAR DIE (release 3.0): MACROS
# The eight macros stand together in one band along the north edge: the
# translation pairs flush with the west edge as in the L, and the digest
# pairs flush with the east edge, against the last translation macro's
# pinless side, so that the chain's two macro stages and their compares
# lie side by side. Every channel faces the logic south of the band.
set digest_plan north_east
