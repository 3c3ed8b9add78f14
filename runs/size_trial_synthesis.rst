Trial synthesis and outline of the 32 KB derivative
===================================================

The size patch (``eco/size_32k.patch``, after the counter and ReadOnce
patches) was synthesized by the project's script at 8.70 ns with the final
budgets, ``make LEVEL=l1d_32k synth``, and compared with the ReadOnce level's
synthesis from the same script. The counts are ``counts.txt`` of each:

=================  ======================  ==============  ========
figure             ``l1d_eco_readonce``    ``l1d_32k``     change
=================  ======================  ==============  ========
cells              28,601                  32,907          +4,306
registers          5,749                   6,027           +278
logic cells        26,579                  30,396          +3,817
buffers            2,020                   2,509           +489
macros             7                       10              +3
area (um2)         1,355,541               2,114,579
standard cells     497,920                 544,372         +46,452
(um2)
=================  ======================  ==============  ========

Synthesis estimated the clock met with 0.11 ns to spare (FLOW-040), the
latest path running from a load pipe's slot state to a fill entry's grant.

Cells by unit
-------------

A hierarchical run of the same synthesis, outside make and with the same
libraries, constraints and cells kept out, counted each unit before and
after the patch. Its total differs from the flat run by one cell:

===========================================  ======  ======  ======
unit                                         before  after   change
===========================================  ======  ======  ======
array controller (``u_array_ctrl``)          4,549   8,010   +3,461
fill buffer                                  8,110   8,283   +173
load pipe 0 and load pipe 1                  4,915   5,210   +295
snoop unit                                   1,731   1,860   +129
top level, between the units                 316     394     +78
tag wrappers (held BIST and delay inputs)    66      140     +74
every other unit                             about 8,990     about 8,960
total                                        28,725  32,906  +4,181
===========================================  ======  ======  ======

The array controller's 256 more LRU bits, with their clock gates and read
multiplexers, take 3,461 cells, against the 3,000 of the plan. The wider set
index and compares, the second banks' compares and the bank selects take
about 700, against 400.

The estimate corrected
----------------------

The plan's estimate added synthesized cells to the ReadOnce level's placed
count, which leaves out what layout adds to them. On ``l1d_eco_readonce``
the routed layout holds 35,765 cells other than spares for 28,601
synthesized, 1.2505 times as many. The same growth on 32,907 cells and the
380 hold cells of the added macro inputs give about 41,530 cells other than
spares, which ``make signoff-cell-count`` holds the level to (41,500). At
first placement (``3_3_detail_place.def``) the level had 38,351 cells other
than the 1,170 spares in 78 groups, before the clock tree and repair.

The area follows the same way. On ``l1d_dual``, whose cells and macros are
the ReadOnce level's, the routed standard cells took 1.338 times the
synthesized area (664,479 um2 for 496,682 um2). On 544,372 um2 and with
380 hold cells of about 9 um2 each, that gives about 731,700 um2 as placed.

Outline
-------

With 1,570,207 um2 of macros and 731,700 um2 of cells, 52% needs a core of
4,426,900 um2. On the site grid of 0.48 by 3.78 um at an aspect near 1.6 the
nearest core is 5,545 sites by 440 rows, 2,661.60 by 1,663.20 um
(4,426,773 um2, aspect 1.600), for 52.000% by that estimate. With the base's
margins of 21 sites and 3 rows the die is 2,681.76 by 1,685.88 um,
4,521,126 um2, under the limit of 4,650,000 um2 (``flow/settings_32k.mk``).

The routed layout of this outline measured 731,090 um2 of cells (the
sign-off's ``cell_area_um2``) and 52% utilization in global routing and at
the floorplan check (``runs/size_layout.rst``).
