==============================================================================
Fast-corner hold in a session with both corners
==============================================================================

``runs/router_detail.rst`` section 2 found that a session holding both
corners' Liberty timed hold at FF 3.0 ps worse on the 73% baseline's
final database than a session with the fast Liberty alone, and left the
cause as a guess, the ports' driving cell (README known issue 60). This
record traces it on the reduced router with ``runs/scene_parasitics.tcl``,
which times the mission mode's hold at the fast corner in the two kinds
of session. Its constraints are read without the built tree, so its
figures are ideal-clock figures at the ports and are only compared with
each other, never with sign-off.

The reduced router's baseline final database and its extraction
(``make router_small_continue``, variant ``base_baseline``) and its global
route at placement (``base``) were timed on OpenROAD 26Q2 as follows
(worst two fast-scene hold endpoints, ns):

==============  ====================  ====================  ===============
Parasitics      Both corners          Fast corner alone     Worst port path
==============  ====================  ====================  ===============
one SPEF for    +0.0181, -0.0901      +0.0202, -0.0942      differs in
both scenes                                                 every cap
SPEF read once  +0.0202, -0.0942      +0.0202, -0.0942      same
per scene
placement       +0.0204, -0.0961      +0.0204, -0.0961      same
estimate
global-route    -0.5339, -1.6000      -0.5339, -1.6000      same
estimate
==============  ====================  ====================  ===============

The difference follows the parasitics, not the Liberty files: it shows
only when the slow and fast scenes are given the same SPEF, whichever
corner's Liberty is read first, and it goes away when each scene reads
the same file under a name of its own. Two fast scenes sharing one SPEF
time as the fast scene alone. In the shared case every capacitance on
the worst port path is smaller (0.78 against 0.86 fF at the port), so
the shared parasitics are taken with the slow scene's pin capacitances.
The ports' driving cell does not enter into it.

No session of the tool shares one SPEF between scenes. The tool's own
session and the look-ahead's route step time with parasitics estimated
from the global route, which gave the same figures in both kinds of
session, and the detailed step reads the extraction in one session per
corner. The 3.0 ps of section 2 came from the step's earlier form, which
shared one SPEF between its scenes.
