lane-r2: four columns in the eight-column outline
=================================================

RTL of 73ce3dc (four columns), flow of d9bc541, ``signoff run
signoff/tfu_lane.toml --record`` in 20 minutes. Excerpt: lane-r2-signoff.txt.

LANE_COLUMNS was set to four because the lane then synthesizes to 29,007
cells against 34,374 at eight, nearest the planned 28,000. The lane still
routed clean, +55.0 ps setup and +11.6 ps hold, and the drop fell to 0.274%
after the SRAM move of lane-r1. All checks passed but branch coverage, which
is held open until RTL freeze.

The lane was 42.3% utilized in the outline sized for eight columns, against
the partition target of 48%. From its 6,474 um2 of cells, taps and SRAMs we
derived a 164.16 x 82.08 um outline (839c1d4), which run lane-r3 checks.
