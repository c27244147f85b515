r32: release 1.3's hold buffers by launch and capture
=====================================================

Release 1.3 carries 1,324 functional hold buffers, where release 1.2 had
417. The hold-buffer check (``scripts/hold_buffers.tcl``, commit
``526f028``) now also times, at one corner, every register pair that a
functional buffer lies between, on the routed parasitics, and puts each
buffer in the launch and capture class of its pair with the least hold
slack: ungated register, gated register (behind a clock gate), port
register (the clock tree stage's own rule) or macro. It ran on release
1.3's final layout (DEF sha256 beginning ``81f0ff9a5249``, the layout of
runs r30 and r31) at FF, where hold binds, in 5.5 s:

.. code-block:: text

   hold_buffers: class ungated    2179 clock pins, arrival at fast mean 186.7 ps, 169.4 to 216.7
   hold_buffers: class gated     10698 clock pins, arrival at fast mean 195.5 ps, 175.0 to 229.1
   hold_buffers: class port        960 clock pins, arrival at fast mean 185.3 ps, 171.0 to 227.7
   hold_buffers: class macro        20 clock pins, arrival at fast mean 178.0 ps, 167.2 to 202.7
   hold_buffers: group launch   capture  buffers  pairs   skew deviation derated  slack unbuffered needed
   hold_buffers: group port     gated        713    567   19.5       7.4    38.2   24.1        8.5    104
   hold_buffers: group ungated  macro        292    439  -12.3       4.8     6.0   31.7       24.4      0
   hold_buffers: group gated    gated        136    130    5.2       2.2    26.7   23.9       15.6      0
   hold_buffers: group ungated  gated         88    701   14.7       8.6    33.7   25.5        6.1     28
   hold_buffers: group ungated  ungated       60     39   11.0       1.2    27.4   23.9       13.8      4
   hold_buffers: group gated    macro         24     23  -44.6       2.7   -23.4   63.3       65.0      0
   hold_buffers: group gated    ungated       10     10    1.7       0.5    18.5   28.8       16.9      0
   hold_buffers: group port     ungated        1      1   13.5       0.0    34.6   26.5       13.7      0

Skew is the capture clock's mean arrival less the launch clock's, each
arrival the middle of its early and late edge; "derated" is the skew as the
hold check counts it, with the 5% derates and the common path's credit;
"unbuffered" is the least slack of the group's pairs with the delay of the
hold buffers on the path taken out, and "needed" the buffers whose pair
would then miss hold. At SS every group keeps at least 50 ps of hold slack.

The groups show the cause. More than half of the functional buffers (713)
sit between the input port registers and the gated registers that they
feed: the gated registers are clocked 8.8 ps after the ungated ones on
average at FF, the port registers 1.4 ps before them, and with the derates
the pair needs 38.2 ps of data delay. Gated registers fed from ungated ones
(88) and from each other (136) follow for the same reason. The macro inputs
took 316 buffers that the routed clocks do not need: at the clock tree
stage's estimate the macros were clocked 13.8 ps after their registers,
routed they are clocked 12.3 ps ahead. The buffers were added at the clock
tree stage (479), in routing (351) and in the ECO (494); the ECO took hold
from -2.2 ps on 22 endpoints to +11.6 ps with 845 buffers, which this run
did not look into further.

Weaknesses: a buffer's pairs are every launch in its input cone against
every end in its output cone, so the path that needed the buffer may not be
the tightest pair; 282 buffers launch from or capture in more than one class
and go with their tightest pair; "unbuffered" ignores the load that a buffer
adds. Release 1.2's layout was not grouped.

What follows for the derivative's clock tree (specification, Clock tree):
gated registers must stand with the ungated ones rather than after them,
the port registers should stand only as far ahead as the ports need, and
both offsets of the port registers are to be judged by the hold buffers in
all (runs r34 and r35).
