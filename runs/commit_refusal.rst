Commit refused while the top is pending
=======================================

Cause
-----

A commit frame that passed the top while the top's own request was still set was dropped there,
but tiles further down the ring whose handshake had already closed took it as a new request. The
top's request then cleared with the old acknowledge, no apply marker followed, and those tiles
stayed pending and refused every write. It was found by reasoning while the testbench was written.

First fix and the run that rejected it
--------------------------------------

The top refused every commit while pending and took it off the ring. Bench run ``ring_reset``
(signoff 1.6d, ``--only bench``) failed at once, because the recovery after a ring reset in mid-commit
is a repeated commit while the top is pending::

    fail run/test=ring_reset,seed=1: BENCH FAIL at 5045.749 ns, clk cycle 5046:
      ring header 3bde came back as 8bde

Final fix
---------

The top refuses a commit while pending unless a ring reset lost the frame of the pending commit
(the ``lost`` flag, set when a ring reset finds the request pending and the frame not returned).
A refused commit comes back with bit 15 set and the opcode cleared, so no tile sees it.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``commits``
     - ``ring_reset``
     - other runs
   * - no refusal
     - pass (the case was not tested)
     - pass
     - pass
   * - refuse whenever pending
     - pass
     - fail
     - pass
   * - refuse unless lost
     - pass, with the refused-commit check added
     - pass
     - pass

The refused-commit check in ``commits`` was seen to fail on an RTL copy without the refusal
("commit 3c50: not refused (7c50)").
