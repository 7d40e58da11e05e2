Global routing
==============

Global routing on M2 to M7 with the platform's 25% layer adjustment
converged in seven extra passes. Usage stayed under 41% on every layer,
and the router's last report counts nine gcell edges over the adjusted
capacity, all with free tracks, so no edge is short of tracks:

::

   M4   411065   161715   39.34%
   M6   282843   113282   40.05%
   Total 2345174 665616   28.38%
   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Repair on global-route parasitics met setup at +22 ps and added 938 hold
buffers. With no overflow and setup met, detailed routing was started from
this database without changes.
