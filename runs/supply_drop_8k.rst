Derivative's VSS drop at the transpose bank (drop-8k)
=====================================================

Release 1.1 signed off the derivative with a static VSS drop of 1.35% at
``u_transpose_buffer.u_bank0``, against 0.96% at the same register file in release 1.0, while
VDD stayed at 1.40% (1.42%). The rise comes from where the macro lands on the M9 strap pitch.
The grid is not at fault, and the grid is unchanged.

Each register file draws its current at its centre line, and sign-off feeds each net at every
M9 strap. ``u_bank0`` draws the same power in both layouts (8.544 mW in the derivative and
8.531 mW in release 1.0, its Liberty figure plus the specification's 3 mW). The derivative's
workload adds 11.4 mW (103.9 against 92.5 mW), all of it in the logic, which moves the worst
cell's VSS node from 3.79 to 4.18 mV and does not reach the register file's node.

The straps are the same in both layouts (VSS at 2.27 + k x 3.64 um, VDD at 4.09 + k x 3.64 um,
0.8 um wide). The derivative's bands put ``u_bank0`` 5.04 um further east, 1.385 pitches, so its
pins (98.512 to 106.680 um) meet two VSS straps where release 1.0's (93.472 to 101.640 um) met
three, one of them 0.25 um from the centre line. Every stack is complete (four cuts on V4 and
V6 to V8, the kit's single V5 cut, one row a pin), and the grid's rule of at least two straps of
each net over every register file pin holds in both (the supply grid step prints ``fewest: VDD 2,
VSS 2`` for all four banks).

.. list-table::
   :header-rows: 1
   :widths: 18 36 22 24

   * - Layout, net
     - M9 straps over the pins (um)
     - Stack currents (mA)
     - Node drop
   * - 1.0, VSS
     - 93.27-94.07 (west end only), 96.91-97.71, 100.55-101.35
     - 3.05, 5.73, 3.41
     - 6.70 mV (0.96%)
   * - 1.0, VDD
     - 95.09-95.89, 98.73-99.53
     - 5.74, 6.45
     - 9.95 mV
   * - 8k, VSS
     - 100.55-101.35, 104.19-104.99
     - 6.19, 6.02
     - 9.47 mV (1.35%)
   * - 8k, VDD
     - 98.73-99.53, 102.37-103.17, 106.01-106.81 (east end, no stack)
     - 4.28, 7.93
     - 9.10 mV

Lines from the sign-off drop reports of release 1.1 (``ir``):

::

   1.0  drop/VDD 1.4247 %, 9.97 mV at u_transpose_buffer.u_bank2.u_macro (122.596, 95.52)
   1.0  drop/VSS 0.95771 %, 6.7 mV at u_transpose_buffer.u_bank0.u_macro (97.556, 95.52)
   8k   drop/VDD 1.3987 %, 9.79 mV at u_transpose_buffer.u_bank2.u_macro (127.108, 100.128)
   8k   drop/VSS 1.3521 %, 9.46 mV at u_transpose_buffer.u_bank0.u_macro (102.596, 100.128)

The derivative's two VSS stacks at -1.65 and +1.99 um from the centre line mirror release 1.0's
two VDD stacks at ``u_bank2`` (-1.63 and +2.01 um). Scaling release 1.0's 9.97 mV there by the pin
count (18 against 19) and the power gives 9.47 mV, the derivative's VSS figure. A pin span plus
one strap width (8.97 um) holds at most five straps of the two nets, so on every register file one
net gets two stacks, and about 1.35 to 1.42% is the level of the worse rail. Moving a macro only
chooses which rail takes it, so no change to the grid follows. The worst drop of the derivative
stays on VDD at ``u_bank2``.

Not changed and not tested
--------------------------

The supply grid step removes the VDD stacks of the strap that crosses only the east end of the
derivative's ``u_bank0`` and ``u_bank1`` pins (x = 106.345 um, PDN-0195 in its log, 36 lines). The
likely reason is that the stack's M4 pad would end 7 nm from the macro's M4 signal pins along that
edge. No figure depends on it, since that node's VDD drop (9.10 mV) is below ``u_bank2``'s. The
drop analysis was not run again with a moved macro or an added VSS strap, so the two-stack level
rests on the mirrored case of release 1.0 and the scaled figure above.
