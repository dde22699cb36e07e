Neemucha-TRK
============

Neemucha-TRK is the cross-band aiding tracker of a dual-frequency GNSS
receiver, built in IHP SG13G2 at 120 MHz. It closes the L1 C/A carrier and
code loops of 64 channels, runs a narrow FLL on each L5 pilot, and aids the
L5 carrier and code NCOs from the L1 carrier Doppler. The top level
``trk_top`` places four copies of the hardened slice ``trk_slice``, each
tracking 16 channels.

.. toctree::
   :maxdepth: 2

   specification
   interface
   clocking
   floorplan
   power
   integration
   verification
   design_review
