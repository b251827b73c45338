APB answers under mrst_n
========================

An APB access that ``mrst_n`` met at the wrong moment completed with ``apb_prdata`` 0 and
``apb_pslverr`` 0, whatever its offset. ``ID`` read 0, and an unmapped read or a write to a read-only
register answered without ``apb_pslverr``. The RTL change is in ``wou_apb`` alone.

Failing case
------------

We swept the fall of ``mrst_n`` over accesses of every kind that the register map treats differently:
reads of ``ID``, ``GATE_IDLE``, ``ERR_CLEAR`` and the unmapped 0x01C and 0x800, and writes of ``ID``,
``GATE_IDLE`` and the unmapped 0x020. ``GATE_IDLE`` held 0x123 before each access. The fall came 0 to
80 ns after the start of the setup phase in steps of 0.25 ns, and ``mrst_n`` stayed low for 20 ns. The
scratch testbench held ``wou_apb`` with the top's three reset synchronizers, mclk at 1.111 ns and pclk
at 10 ns, and checked each answer, then ``GATE_IDLE`` and ``ID`` once more. A second sweep let
``prst_n`` fall for 40 ns during a write of ``GATE_IDLE``.

Every wrong answer came where the fall was 19.0 to 39.75 ns after the start of the setup phase, that is,
after mclk had answered and before the pclk side had taken the answer::

    WRONG read ID          fall at +19.75 ns: prdata 0 pslverr 0 timeout 0, then GATE_IDLE 40
    WRONG read 0x01C       fall at +19.75 ns: prdata 0 pslverr 0 timeout 0, then GATE_IDLE 40
    WRONG write ID         fall at +19.25 ns: prdata 0 pslverr 0 timeout 0, then GATE_IDLE 40
    SWEEP accesses 2568, met by the fall 1600, answered wrongly 480, hung 0

Cause
-----

``wou_apb`` cleared ``ack_m``, ``read_data_m`` and ``error_m`` under ``mrst_n``. Once one pclk edge had
taken ``ack_m`` into its synchronizer, the pclk side still saw the acknowledgment and took the cleared
data and error with it. Where the acknowledgment was cleared before pclk saw it, the access was carried
out once more after the release.

Change
------

The handshake and the answer on the mclk side no longer have an ``mrst_n`` reset. ``ack_m`` marks the
request as answered until the request falls, which replaces ``request_last``. ``mrst_n`` and the mclk
view of ``prst_n`` only keep the access from starting, so an access that reaches mclk in reset waits for
the release. The answer loads while a request is up and not yet acknowledged, not on the access itself.
The synchronized reset asserts at any point of an mclk cycle, and the acknowledgment and its data must
not take different decisions on that edge.

An access that mclk answered before the reset therefore completes with that answer, possibly while
``mrst_n`` is still low. The interface note (APB registers) now says this in place of the sentence that
every access waits. The handshake follows the request, which ``prst_n`` clears, so it needs no reset. The
request's fall must now reach mclk before the mclk view of ``prst_n`` releases. It does so at 15.49 ns
in the chain of the specification (Minimum reset length), within the 40 ns minimum.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - wrong answers, 20 ns low, 0.25 ns steps
     - 480 of 1,600 met
     - 0 of 1,600
   * - wrong answers, 20 ns low, 0.1 ns steps
     - 1,207 of 4,000
     - 0 of 4,000
   * - wrong answers, 100 ns low, 0.25 ns steps
     - 484 of 1,600
     - 0 of 1,600
   * - ``GATE_IDLE`` reads met by the fall: answered before it / after the release (20 ns)
     - 1 / 77 (83 read 0)
     - 105 / 56
   * - accesses whose ``apb_pready`` rose while ``mrst_n`` was low, latest after the fall (100 ns low)
     - 664, 21.0 ns
     - 841, 26.5 ns
   * - ``GATE_IDLE`` writes cut by ``prst_n``: took effect / hung / changed after the release
     - 265 of 321 / 0 / 0
     - 265 of 321 / 0 / 0
   * - completion of an access without a reset
     - 5th pclk edge from the start of the setup phase
     - unchanged
   * - setup slack at SS, ``wou_apb`` alone with ideal clocks and no wires: ``ack_m``
     - +757.0 ps
     - +850.7 ps
   * - the same into ``read_data_m`` and ``error_m``
     - +524.5 ps
     - +691.3 ps
   * - the same into ``gate_ctrl`` and ``gate_idle``
     - +680.8 ps
     - +679.2 ps
   * - the same into the pclk answer registers
     - +7,883.7 ps
     - +7,883.7 ps
   * - registers of ``wou_apb``
     - 147
     - 146
   * - bench runs passing (``make bench``)
     - 12 of 12
     - 12 of 12

The sign-off command's function checks on the top pass on the changed RTL (lock, design, bench,
coverage, mutants). The bench passes 17 of 17 items, coverage reaches 100% of lines and 99.73% of
branches (749 of 751, the two left being the error counters' saturation), and 27 of 30 and 18 of 20
mutants are caught. The four-state check after reset passes (``make xcheck``).

After the change no access met by the fall answered wrongly, none hung, and every ``GATE_IDLE`` read
whose ``apb_pready`` rose while ``mrst_n`` was low returned the value from before the reset. A read that
returned the reset value always completed after mclk's release.

Not checked
-----------

The layout was not run again, so the crossings check and the gate-level simulation have not seen the
new netlist. The bench has no run that lets ``mrst_n`` fall during an APB access. Its APB master fails an
access whose ``apb_pready`` rises more than one pclk period after the fall of ``mrst_n``, which the
interface note now allows up to three pclk cycles, and no run puts a fall there.
