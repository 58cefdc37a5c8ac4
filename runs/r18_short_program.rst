Short programs in release 1.2
=============================

A review simulation of release 1.2 with one-cycle sub-steps (PROG_LEN 0) and
probes enabled gave probe words out of order and repeated. We simulated the
release 1.2 RTL as it stands at every program length from 1 to 16
microwords, and at 32, to find the cause and the first length at which every
promise of the interface holds (run S1, ``make short-program`` on the ECO
revision's copy of the sources). The short-program bench
(``tb/slv_short_program_tb.sv``) runs the cluster with both probe slots of
every tile and the detector enabled, gate events one a cycle (one in sixteen
for a window two ahead, which must be dropped), a host write, a realign, a
stop word, a CTRL stop and STOP_AT, and compares values with the model
(``scripts/short_program_cases.py``). Probe values are compared slot by slot
in boundary order, so that the averager and the detector are still judged
while the sub-step numbers are wrong; a comparison that cannot run is counted
as a failure.

Results
-------

``make short-program`` prints one verdict a run (``build/short_program/table.txt``)::

   prog_len_0: SHORT PROGRAM 0 FAIL 6
   prog_len_4: SHORT PROGRAM 4 FAIL 2
   prog_len_9: SHORT PROGRAM 9 FAIL 1
   prog_len_10: SHORT PROGRAM 10 PASS
   prog_len_31: SHORT PROGRAM 31 PASS
   wrap_10: SHORT PROGRAM 10 PASS
   wrap_31: SHORT PROGRAM 31 PASS


=============  ===============================================================
PROG_LEN (L)   Promises that fail
=============  ===============================================================
0 (1)          probe port, detector fraction, stop word, realign gap, HOST_STEP
1 to 3 (2-4)   probe port, detector fraction, stop word, realign gap, HOST_STEP
4 (5)          detector fraction, HOST_STEP
5 to 9 (6-10)  HOST_STEP
10 to 15, 31   none
=============  ===============================================================

The averager against the model (values, drop counts, EV_DROP), the spine's
order and PR_DROP, STOP_AT, CTRL stop, the load port's refresh of watched
values and the grid origin passed at every length. Some lines of the logs::

   PROMISE FAIL probe_port 0 run A tile 0 word 0 is 4.0, expected 0.0 (13380 times)
   PROMISE FAIL detector_fraction 4 tile 0 slot 1 boundary 5 value 0000000, model 0240000 (sub-step 5) (2820 times)
   PROMISE FAIL stop_word 0 run B SUBSTEP 641 after the stop, expected 633 (2 times)
   PROMISE FAIL host_step 9 run B tile 11 boundary 26 word 26.0=0beef00, expected value 0a5a00b (HOST_STEP 27)
   SHORT PROGRAM 10 PASS

Words of tile 0 at its pins (sub-step.slot=value)::

   PROG_LEN 0:   4.0=0000000 5.0=0000000 6.0=0380000 7.0=0400000 ...   all slot 0
   PROG_LEN 1:   2.0=0000000 2.1=0000000 3.0=0000000 3.1=0000000 ...
   PROG_LEN 4:   0.0=0000000 0.1=0000000 1.0=0000000 1.1=0000000 ...   numbers right
   PROG_LEN 10:  0.0=0000000 0.1=0000000 1.0=0380000 1.1=0000000 ...

Cause
-----

Both suspected causes are real. The tile loads ``finished_substep`` at each
window close and sends it at the W boundary five cycles later, so at one to
four microwords a later close has already replaced it: the words carry
``n - 1 + floor(4 / L)``, sub-steps 0 to 3 are missing at one microword, and
the last number is sent four more times once the closes stop. At one
microword the boundaries also come in consecutive cycles, and the probe
port's boundary branch reloads the pending second word every cycle, so each
tile sent 240 slot-0 words and one slot-1 word against 239 each, with
nothing counted in PR_DROP (PR_DROP counted exactly the words lost between
the tile pins and the port at every length). From five microwords on
neither cause shows.

Neither sets the minimum. The core registers take HOST_STEP from the last
host slot's sub-step when the tile's answer returns, about ten cycles after
the slot, and a host slot issued in between replaces it: HOST_STEP was off
by 10, 5, 2, 2, 2 sub-steps at one to five microwords and by one up to ten.
The detector's six-step division restarts on a mode change at the next
boundary, so its fraction stays 0 up to five microwords. Stop and realign
words are seen two cycles after their handover and act on the sub-step being
fetched, so up to four microwords they act late. The specification (Program
length) turns these into the minimum of 11 microwords, PROG_LEN 10.

Counter wrap
------------

With ``+wrap`` the bench presets the sequencer's counter to 65,530 in
sub-step 2 (a force in the bench, not a run of 65,536 sub-steps), with
STOP_AT 3, at PROG_LEN 10 and 31. The words ran 0, 1, 65530 to 65535, 0, 1,
2, and the run stopped after 12 fetched sub-steps with SUBSTEP 4, since the
counter met 3 only after the wrap. HOST_STEP read 65532 for a write in
sub-step 65532 at PROG_LEN 31, and 0 for one in the wrapped sub-step 0 at
PROG_LEN 10. Tile 11's slot 0, which watches ``v``, read +1.0 in every
sub-step except the wrapped 0, where it read 0: the averager takes ``v`` as 0
in every sub-step numbered 0, where the model zeroes only the first sub-step
of a run. That loss of window 65,535 can only be cured in the tile, so it
stays open (interface, Sub-step counter).

Not checked
-----------

* One seed and one event pattern at each length.
* HOST_STEP for a register write only, not for a read.
* The wrap by a forced counter, not by 65,536 sub-steps.
* The fraction's timing through MOVZ values and the final status, not cycle
  by cycle; at PROG_LEN 0 the slot-1 comparison could not run and counts as
  a failure.
* The rule that an event for window ``n + 1`` handed over during window ``n``
  is counted in ``n + 1`` only through the model.
* Below 24 cycles the 24 probe words of a sub-step exceed the port's one word
  a cycle; the excess is dropped and counted as the interface allows, and
  the tiles last in the merge are starved (tile 11 got 2 of 478 words to the
  port at PROG_LEN 10).
