Hold requirements of the hand-off views (view check of a8107e1)
===============================================================

What was run
------------

``make check-views`` and ``make eco-check-views`` on the working build, with the view check of
commit a8107e1, which compares each input's hold requirement as well as its setup requirement
and clock to output. The layouts are the released ones: the 1.0 final DEF has sha256
b99633d0..., as in r6, and the ECO final DEF b7b64cbf..., as in r9. The views themselves were
not written again (their inputs are unchanged). ``make check-views-bad-inputs`` then ran the
check on its sixteen bad inputs. The runs used four threads (``THREADS=4``) without a CPU set;
the three tables of one layout take about 2.5 minutes.

Why
---

A block's fast-corner timing view written in a session with the slow libraries loaded as well
takes the slow delays, and its hold requirements then come out too small, which hides hold misses
in the chip. The views are written one corner a session, but the check held only setup and clock
to output to the layout, so a hold arc that was wrong in this way, or in any other, would have
passed it.

Result
------

Both layouts pass. Excerpt of the release 1.0 check::

  ok    SS-timing        setup, hold and clock to output within 2 ps of the final database
        SS-clk           setup up to 105.3 ps (cpl_ready), hold up to 191.7 ps (scan_in[1]), clock to output from 355.2 ps (drain_data[448]), to 495.6 ps (scan_out[8]), largest gap 0.5 ps (scan_out[1] late)
        SS-reg_clk       setup up to 117.2 ps (cfg_req), hold up to 28.0 ps (cfg_wdata[8]), clock to output from 195.6 ps (cfg_rdata[30]), to 329.5 ps (cfg_rdata[3]), largest gap 0.4 ps (cfg_rdata[14] late)
  ok    TT-timing        setup, hold and clock to output within 2 ps of the final database
        TT-clk           setup up to 60.1 ps (cpl_ready), hold up to 148.5 ps (scan_in[1]), ...
  ok    FF-timing        setup, hold and clock to output within 2 ps of the final database
        FF-clk           setup up to 38.5 ps (cpl_ready), hold up to 125.4 ps (scan_in[1]), clock to output from 210.2 ps (drain_data[334]), to 286.0 ps (scan_out[1]), largest gap 0.3 ps (rx_credit late)
        FF-reg_clk       setup up to 53.5 ps (cfg_req), hold up to 26.6 ps (cfg_wdata[21]), clock to output from 114.5 ps (cfg_rdata[29]), to 175.7 ps (cfg_rdata[3]), largest gap 0.3 ps (cfg_rdata[8] late)

The ECO's views give the same hold figures at TT and FF, and 27.8 ps on ``reg_clk`` at SS
(``cfg_wdata[8]``); the only other change from 1.0 is the latest clock to output
(``scan_out[8]``, 502.6 ps at SS). Each view has 594 hold arcs, all within the 2 ps margin (the
largest gap of any kind is 0.5 ps), and ``rst_n`` and ``reg_rst_n`` have none, as the crossing
constraints leave their hold out.

The first version of the check failed on the good views: it lifted every exception on the reset
inputs before timing hold, and so asked for a hold arc that the views rightly leave out. The
table now takes hold with the constraints' exceptions in place and lifts only the setup bounds.

The largest functional hold requirement is 117.8 ps at FF (``rx_valid``, 184.1 ps at SS): the
port registers are clocked after the clock port by the tree's insertion, which the views carry
as their clock tree paths.

Bad inputs
----------

All sixteen fail with the expected message. The three new ones::

  seen to fail: FAIL check-views: FF-timing: 580 setup, 588 hold and 1324 clock-to-output figures off by more than 2 ps: cfg_addr[2] setup 98.4 ps against 41.8 ps, cfg_addr[2] hold -43.4 ps against -8.0 ps, ...
  seen to fail: FAIL check-views: FF-timing: 0 setup, 1 hold and 0 clock-to-output figures off by more than 2 ps: rx_valid hold 127.8 ps against 117.8 ps
  seen to fail: FAIL check-views: SS-timing: 0 setup, 1 hold and 0 clock-to-output figures off by more than 2 ps: rst_n has a hold arc and no hold path

The first is the FF view written from the slow corner in a session with both corners loaded.
With both loaded, the router refuses to write a model without a named corner, and with the fast
corner named it wrote a view that passed the check; a view written from the slow one is the
fault that the check must catch.

Not run
-------

The check and its bad inputs are not part of ``make ci`` (the views need the whole layout).

Whole sign-off
--------------

``make signoff`` on a clean clone of 4e39d38, with an empty HOME and eight threads, took 3,500 s
and ended as r9 did: SIGNOFF PASS for ``sae`` (28 passed) and ``sae_eco`` (29 passed), the 1.0
and 1.1 final DEFs equal to their releases' checksums, and every own check passing, the
extended ``check-views`` on both layouts among them with the figures above. ``.ci/run`` on a
clean clone of the same commit passed in 950 s.
