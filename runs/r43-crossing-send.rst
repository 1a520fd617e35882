Run 43: the crossing's sending ends under their own resets, mended
==================================================================

A ring reset that falls at the ring end's own loading edge could leave the
core on a configuration that no host wrote. The RTL of commit ``0ed39ef``
(release 1.8 and Pasig-RXC-512 release 1.3) is mended at ``5ab2544``, on
both products, and the layouts of the mended RTL are run r44
(``doc/design_review.rst``, row 70).

Cause
-----

``rxc_config`` loaded the held words and toggled ``cfg_req`` on the same
edge, both under ``send_start``, which falls with ``dirty`` when the ring
reset clears it. Where one reset tree reaches the load enables of a few
words before that edge and the rest of the ring end after it, the toggle
goes out with part of the words. The ring end's own link reset then cleared
``cfg_req`` asynchronously, a change that the core end's request
synchronizer can catch before its link synchronizer has sampled the reset
pin, since the last mend takes that pin at an edge. The core end's status
send was built the same way under the core reset.

Mend
----

- Each sending end loads its words at one edge and toggles its request at
  the next, through ``send_armed``, which its own link reset clears. A reset
  that meets the load clears ``send_armed`` before the toggle is due, so the
  words of that send are never offered.
- Each request toggle is cleared by the receiving end's link reset
  (``core_link_rst_n`` into ``rxc_config``, ``ring_link_rst_n`` into
  ``rxc_config_core``). The receiving end is therefore in reset before the
  toggle changes, whichever domain was reset. Where that reset still holds
  the toggle, ``send_armed`` stays set and the toggle goes out after it.
- A send for a write or a command no longer waits for ``ack_last``; only the
  first send after a core reset, which ``fresh`` starts, does, so ``fresh``
  alone starts no second send. This takes back one of the two ring cycles
  that ``send_armed`` costs where a write meets a transfer in flight.

The configuration reaches the core one ``ring_clk`` cycle later than before,
and a report one ``core_clk`` cycle later. The generator's exact capture
cycle of ``config_at_chirp_start`` moves one ring cycle later, and its
trials move with it (7 to 23 core cycles after the data word's edge, the
same cycles around the capture as before). The fix sets were written again.

Tests
-----

``make bench-link-reset`` now has a second run (``+sender``) with the
sending end's own reset at its loading edge (``doc/verification.rst``,
Crossing resets), 168 trials in each direction:

======================== ============================================ ======
Trials                   RTL of ``0ed39ef``                           Mended
======================== ============================================ ======
configuration send       25 of 168 fail, the core left on L 255 with   pass
                         the older send's ``CTRL``
status send              pass                                         pass
other domain's reset     pass (378 trials)                            pass
======================== ============================================ ======

The status trials cannot fail on either RTL at the block's clocks: a report
is loaded two to three core cycles after the ring edge that acknowledged
the last one, so the ring end samples its toggle 16 ns or more later, after
its link synchronizer has caught the reset. The mend of that end is
structural and is covered by the same trials. The trial grid of the
configuration send fails in the case of the fault (the reset 0.05 ns before
the loading edge, most of the ring end 0.1 ns late, the core end's link
synchronizer 0.3 ns late) and in 24 others.

The locked runs at 10 ns (sign-off's bench) and 8 ns, the fix sets, the
unit test and the four-state runs pass on both products (``make test`` and
``make test-512``). Sign-off's mutants catch 28 of 30 on both products, the
two survivors of the locked testbench as before. In the control draw a new
mutant survives (19 of 20): the held words' load condition in ``rxc_config``
inverted, so the words load at every edge but a send's. The locked
testbench cannot see it, since the core takes a transfer within one ring
cycle of its toggle, before the words change again. The crossing reset
testbench kills it in both runs (its calibration takes no ``MU_SHIFT`` 7,
and 168 of 168 configuration-send trials fail).

Latency
-------

``make crossing-latency`` gives the largest of 174 runs (29 ring phases,
three seeds, 8 and 10 ns), with synchronizers resolving a cycle late at
random, in ``ring_clk`` cycles:

============================================ ======= ======= ======= =======
Figure                                       before  before  mended  mended
                                             8 ns    10 ns   8 ns    10 ns
============================================ ======= ======= ======= =======
configuration data word to the core's        4.62    4.77    5.62    5.77
capture
tap write data word to ``TAP_STATUS`` bit 0  12.00   12.00   12.00   16.00
clear
``core_rst_n`` rising to ready at the ring   10.99   10.99   10.99   13.96
age of the ring end's status copy            5.60    5.49    5.60    7.27
============================================ ======= ======= ======= =======

At 10 ns a report's extra core cycle can push its toggle past the ring edge
that would have taken it, so a status transfer takes four ring cycles
instead of three at those phases. The interface's bounds grew by the
largest growth seen, rounded up: 9 ring cycles for a configuration write,
36 for ``TAP_STATUS`` bit 0, 21 for ready and 10 for a status copy's age
(8, 32, 18 and 8 before). These are the largest of the runs, not a proof of
the worst case.

Synthesis
---------

==================== ============== ============== ===========
Product              release RTL    mended         change
==================== ============== ============== ===========
Pasig-RXC            967,275 um2    966,008 um2    -1,267 um2
Pasig-RXC-512        961,928 um2    970,007 um2    +8,079 um2
==================== ============== ============== ===========

Two flops and a few gates were added. The derivative's synthesis answered
with a different structure in the adders (270 fewer full adders, more
AND-OR and NAND gates) at a worst slack of -2.33 ns against -1.86 ns.
