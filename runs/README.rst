====
Runs
====

Each row is one run of the flow or the sign-off command on the design as it
stood at the named commit. Slack is worst setup slack at the slow corner in
``func`` (ns), TNS its total (ns), hold the worst hold slack at the fast
corner, overflow the global router's total overflow, area the standard-cell
area. The last three columns, from release 1.1's floorplan trials on, give
the overflow by layer, the 20 um square with the most overflow (lower-left
corner, ``scripts/congestion_squares.py``) and the global route's wire
length. A dash means the stage did not produce the figure or it was not
read. Records of the runs
that decided something are the .rst files beside this one.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
