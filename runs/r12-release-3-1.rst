r12: release 3.1
================

r12 built commit 20ad058 from a clean clone with ``make signoff``, as r11 did for release 3.0:
the 1.0 layout, the ECO with the 1.1 and 1.1.1 layouts, the compact derivative and the speed
grade to GDS, the four whole sign-offs and every own check, now with the views of both modes
and the scan chain description of each layout, ``check-views`` on all six timing models of each
and ``check-chains`` on each description. It then ran ``signoff run signoff/sae_fast.toml
--release`` on the same build. The clone stood beside the locked limits and testbench and had an
empty home folder. It ran on CPUs 0 to 7 with ``THREADS=8``.

::

   make signoff (6,647 s)
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-views: SS clk setup up to 105.3 ps, hold up to 191.7 ps, ... margin 2 ps
   PASS check-chains: 16 chains of 17478 cells walked from scan_in to scan_out as described in sae_scan_chains.txt (20 items)
   PASS check-chains-shift: 16 chains, 1536 bits through chains of up to 1158 flops, 17478 cells in the described order at 97 edges
   PASS check-release-def: build/flow/final/sae.def is the release layout, sha256 b99633d0...
   PASS check-release-def: build/eco/flow/final/sae.def is the release layout, sha256 b7b64cbf...
   PASS check-release-def: build/eco-1.1/flow/final/sae.def is the release layout, sha256 7ae0332f...
   SIGNOFF PASS sae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS check-chains: 16 chains of 17485 cells walked from scan_in to scan_out as described in sae_scan_chains.txt (20 items)
   SIGNOFF PASS sae_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-release-def: build/compact/flow/final/sae.def is the release layout, sha256 2e4ca6f8...
   SIGNOFF PASS sae_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS check-views: SS clk setup up to 45.5 ps, hold up to 205.3 ps, ... margin 2 ps
           shift_SS-clk     scan_in setup up to -50.5 ps (scan_in[7]), hold up to 205.3 ps (scan_in[10]), scan_out from 380.2 ps (scan_out[14]), to 542.9 ps (scan_out[12])
           shift_SS-reg_clk scan_in setup up to 29.9 ps (scan_in[15]), hold up to 25.9 ps (scan_in[15]), scan_out from 219.1 ps (scan_out[15]), to 225.5 ps (scan_out[15])
   PASS check-chains-shift: 16 chains, 1536 bits through chains of up to 1159 flops, 17485 cells in the described order at 97 edges
   PASS check-abstract: build/fast/views/sae.lef against build/compact/views/sae.lef in outline and pins (2 items)

   signoff run signoff/sae_fast.toml --release (1,242 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sae_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every sign-off reads as in r11, with the same figures: the speed grade's setup +16.1 ps at SS,
hold +3.5 ps at FF, 212.7 mW at 800 ps and 12,004 um2 of cells. The final DEFs of 1.0, 1.1,
1.1.1 and 2.0 kept their release checksums, and the speed grade's is 3.0's (7b897f74...). The
other own checks passed with r11's figures.

The views of r12 were compared with those written in the working build, file by file through
the manifests' checksums. Every Liberty view of both modes, the LEF, netlist, SPEF, SDC and chain
description of all four layouts are the same files. The GDS files differ only in the dates that
the writer stamps in the library and structure headers; with those records left out, both
builds' GDS of 1.0 and of the speed grade read the same. The functional views, LEF, netlist,
SPEF and SDC are also those of r11.

The scan ports' figures that the integration notes give in the section Release 3.1 are these
lines of r12's ``compact-check-views`` and ``fast-check-views``. A line-by-line comparison of
each layout's shift view with its functional view of the same corner (a scratch script, not a
project check) found the library name as the only difference in text and at most 0.18 ps
between any two figures (the speed grade at SS). All 24 port timing tables, both modes on four
layouts at three corners, leave the same nine ports without an arc (``scan_en``,
``cfg_addr[1:0]``, ``drain_addr[5:0]``).

Bad inputs were run in r12's build after ``make signoff``, on CPUs 8 to 11 beside the release
run. The view check's twenty-four cases on the speed grade's views, with release 2.0's shift FF
view as another layout's (202 s), each failed with the expected message. The four new ones:

::

   seen to fail: FAIL check-views: shift_SS-timing: 1 setup, 0 hold and 0 clock-to-output figures off by more than 2 ps: scan_in[3] setup -80.2 ps against -90.2 ps
   seen to fail: FAIL check-views: shift_TT-timing: 0 setup, 0 hold and 1 clock-to-output figures off by more than 2 ps: scan_out[3] no clock-to-output arc from clk
   seen to fail: FAIL check-views: shift_FF-timing: 528 setup, 469 hold and 1270 clock-to-output figures off by more than 2 ps: ...
   seen to fail: FAIL check-views: shift_SS-library: sae_shift_SS at 0.63 V and 100 C: library sae_SS in the view

The chain check's five expected failures ran on all four layouts (16 to 18 s each). On the speed
grade:

::

   seen to fail: FAIL check-chains: chain-3: ... 2 cells differ, position 10 is u_ingress.g_entry[3].g_group[0].bits[22]$_DFF_P_ ...
   seen to fail: FAIL check-chains-shift: 0 of 1536 bits wrong, 110 of 1696045 cell states wrong
   seen to fail: FAIL check-chains: chain-5: ... length 1157 in the description, position 1157 is u_scoreboard.g_expected[221].expected[3]$_SDFF_PP0_ ...
   seen to fail: FAIL check-chains-shift: 57 of 1536 bits wrong, 0 of 1695948 cell states wrong
   seen to fail: FAIL check-chains: unparsed line 6 of .../bad/unparsed/sae_scan_chains.txt: scan_enable scan_en rising

``.ci/run`` passed on a clean clone of 20ad058 (empty home, CPUs 8 to 14, 1,400 s) while r12
ran. Not run in r12: the view check's bad inputs on the other three layouts (the working build
ran them on the speed grade's views before the release commit, with the same results), and the
other own checks' bad inputs, which nothing in this release touches.

Held open, as in r11: the global-route overflow of the speed grade (44 tracks), the derivative
(25) and release 1.0 (21), and the router timer's two items in each layout.
