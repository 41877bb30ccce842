Bring-up on a stand-in netlist
==============================

The RTL was not ready when the flow was written, so the scripts were first
run on a throwaway top with the real port list, the ten SRAMs in wrappers
and about 3,600 flops. It is not in the repository. The run went through
synthesis, floorplan, placement, the floorplan check and an early sign-off
run with a configuration of our own.

Findings that changed the scripts:

- The tap inserter cut rows at the ten macros only and left 67 rows in
  the keep-out (``ODB-0303 ... cut with 10 shapes``). The floorplan script
  now shortens those rows itself, and none are left.
- ``rtl_macro_placer`` leaves macros that are already FIRM alone
  (``MPL-0013 Skipping macro placement``), so the stock macro step can stay
  in the flow after our own placement.
- The grid builder stops the M1, M2 and M5 supply shapes at the keep-out's
  routing blockages without being told. Only M6 and M7 straps cross it.
- The early sign-off run failed on the case analysis: ``6 of 14 exceptions
  have no reason``. Each ``set_case_analysis`` now carries its reason, and
  the run then passed lock, placement, sdc, constrained and exceptions.
- The scan stitcher could swap two synchronizer stages at a chain's end
  back and forth for ever. It now moves the last register that is no first
  stage to the end.

Not checked here: timing, which means nothing on a stand-in.
