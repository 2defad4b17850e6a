.. ---------------------------------------------------------------------------
.. decoder_config.rst  Configuration inputs registered in the decoder
.. ---------------------------------------------------------------------------

=========================================
Run P2a: decoder placement, setup miss
=========================================

1. What was run
===============

ORFS synthesis and placement of bracken_decoder at 8 lanes on commit 2a3b17f,
judged at placement at the slow corner.

2. Result
=========

Setup missed by 133 ps over 62 endpoints. The worst path, from the placement
report::

    611.65  611.65 v input external delay
            612.88 v cf_sector_len[5] (in)
            ...    15 stages through the sequencer's interleave compare
           1022.14 v u_sequencer.reserved[2]$_SDFF_PN0_/D
    -133.06   slack (VIOLATED)

3. Diagnosis
============

cf_sector_len and cf_retry_max were the only decoder inputs not captured by a
flop. The partition's SDC gives every input 65% of the period outside, so the
compare with the next interleave index had 330 ps and needed 460.

4. Fix and result
=================

The decoder now registers both on entry; the working copy in the top changes
only between tracks, so the extra cycle of delay is never seen. Run P2, with 4
lanes as well, placed with +43.6 ps of setup slack.

======================  =========  =========
Figure                  P2a        P2
======================  =========  =========
Setup WNS               -133.1 ps  +43.6 ps
Setup TNS               -4,736 ps  0 ps
Placed cells            44,943     40,282
======================  =========  =========
