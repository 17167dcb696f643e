Run 044: revision C rebuilt from a clean clone
==============================================

A fresh clone of commit ``2c186ad`` with an empty build folder ran ``make revc-gds`` (4.5
minutes, from synthesis) and then ``make revc-metal-eco`` (3.4 minutes, with the views). Both
final DEFs equal those that runs 042 and 043 signed off, byte for byte (SHA-256 ``ba1e6fb2...``
for revision C, ``e11ff7a5...`` for the metal-only change). The two GDS files of revision C
differ in their bytes; their layouts were not compared. Sign-off was not run on the rebuild, and
the clean release run of all levels (``make signoff SIGNOFF_ARGS=--release``) was not run.
