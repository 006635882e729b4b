Hold cells by endpoint class
============================

The routed layout of commit ``39c06ab`` held 7,568 hold cells among 61,639
standard cells (fillers left out, taps included), against an estimate of
about 50,000 cells for the whole block. ``make hold-report`` counts each cell
that hold repair added once, in the class of the endpoints at the end of its
chain.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
   * - macro inputs
     - 2,636
   * - scan shift
     - 3,026
   * - functional
     - 1,868
   * - output ports
     - 19
   * - more than one class
     - 19

A further 512 input port buffers were sized to delay cells. Three causes
were read from the paths at the fast corner.

* The register files were clocked about 40 ps after the flip-flops that
  feed them. Each macro hung on the input of the nearest leaf buffer through
  a buffer of its own, which added 34 to 42 ps to the leaf's input, and the
  macros' 50 ps hold time then asked for about 100 ps of delay on every
  write input. The write paths had 200 to 780 ps of setup slack at SS.
* Scan chains ran through the flops of a stripe by x alone, so most links
  joined two clock gates, whose branches arrived up to 35 ps apart. One
  link in three needed a hold cell.
* Chains of the shortest delay cell: 3,964 of the cells were HB1xp67.

Each change was tried from the placed database of the same commit and
judged after global routing and its repairs, with the same margins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Macro inputs
     - Scan shift
     - Functional
     - All
   * - ``hold-1a``
     - macros one tree level higher
     - 1,330
     - 2,968
     - 1,778
     - 6,107
   * - ``hold-1b``
     - macros two levels higher
     - 517
     - 3,147
     - 2,338
     - 6,091
   * - ``hold-1c``
     - ``hold-1b``, chains by clock gate
     - 770
     - 437
     - 2,279
     - 3,489
   * - ``hold-1d``
     - one level higher, chains by clock gate, shared tie cells
     - 1,477
     - 505
     - 2,115
     - 4,097
   * - ``hold-1e``
     - ``hold-1c``, shared tie cells, HB1xp67 barred
     - 558
     - 458
     - 1,311
     - 2,391

Two levels took the macro clock from about 40 ps late to about 30 ps early
(``make clock-report``: macros 239 ps against 269 ps for the flip-flops at
SS, mean arrivals), which cut the macro inputs' cells by four fifths and
added some to the read side. Stitching the flops of one clock gate in a row
cut the scan cells by seven eighths. Barring the shortest delay cell cut the
total by a third, with fewer and longer cells. The 1,280 write-mask pins,
which synthesis tied to one cell and repair then gave one cell each, now
share 80 tie cells of 16 pins each, kept from repair.

All four changes went into the flow. In its own run on commit ``6aeffb7``
(``flow-2``), which also held the buses to their layers and timed
``scan_en`` in shift mode, the count was 3,909 hold cells (719 macro inputs,
408 scan shift, 2,777 functional, 5 mixed) and 56,670 standard cells. The
functional class grew there, because the input registers of the west pins
(``u_tlp_rx.pin_beat``) were clocked up to 50 ps after the mean arrival that
the port delays count from, and 497 of their inputs took a cell. Setup after
routing was +158.0 ps at SS, hold +26.7 ps at SS and +7.8 ps at FF in the
flow's own report, with the hold margin of 10 ps unchanged.
