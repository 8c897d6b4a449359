=====================
Change-list format
=====================

1. Form
=======

A change list holds the changes that ``relieve_congestion`` kept, as the
steps that made them, in the order the tool applied them. It is a text
file of commands, one to a line, and ``replay_congestion_changes`` applies
it to a fresh copy of the database that the tool was given. The replayed
database has the same instances, masters, locations, orientations and
nets as the tool's own result, or the replay fails.

Each command is read as a Tcl list and run by name in the
``congrelief::cl`` namespace. Nothing is substituted or evaluated as a
script, so the file cannot run other commands. A command may continue on
the next line inside braces. Blank lines and lines that begin with ``#``
are skipped. Options are given as ``-name value`` pairs, and an unknown or
missing option stops the replay.

The first command is ``header``, exactly once. Each change then begins
with ``change``, and the steps that follow belong to it until the next
``change``. Changes that the tool undid are not written, so the change
numbers in a list have gaps. They match the numbers in the report.

2. Units and names
==================

Locations and boxes are in database units (DBU), as integers, and give the
lower-left corner of an instance's placement. The header states the DBU
per micron, and a replay onto a database with other units stops. Padding
is in whole sites. Orientations are the LEF names (R0, R180, MX, MY and
so on).

Instance, net and pin names are written as Tcl list elements, braced where
they hold spaces, brackets or backslashes, so that escaped names keep every
character. A pin is written ``instance/pin``, split at the last ``/``.

Every object that the tool creates has an explicit name, given in the
following table. The number counts from 1 for each prefix in a run. The
counters are restored when a trial is undone, so a kept change takes the
next free number and the replay creates exactly the same names.

=======================  ===================================================
Name                     Object
=======================  ===================================================
``congrelief_buf_<n>``   buffer instance added by a buffer edit
``congrelief_net_<n>``   net added by a buffer edit
``congrelief_gap_<n>``   hard placement blockage of a gap reservation
``congrelief_soft_<n>``  soft placement blockage left as a density marker
=======================  ===================================================

3. Commands
===========

The commands and their options are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Effect
   * - ``header -fingerprint F -version V -dbu N``
     - Checks that the database's fingerprint is F and its units are N
       DBU per micron, and stops the replay otherwise. V is the tool
       version that wrote the list.
   * - ``change -id C -kind K -hotspot H``
     - Opens change C of kind K (``padding``, ``blockage``, ``gap``,
       ``macro``, ``pin_swap`` or ``buffer``) for hot spot H.
   * - ``pad -insts L -left S -right S``
     - Sets legalizer padding of S sites on each side of the listed
       instances.
   * - ``unpad -insts L``
     - Clears that padding.
   * - ``legalize -insts L``
     - Legalizes the listed instances, which must be placed and not
       fixed, with every other instance locked in place.
   * - ``place -inst I -location {X Y} -orient O``
     - Places one movable instance exactly.
   * - ``expect -inst I -location {X Y} -orient O``
     - Stops the replay unless the instance is exactly there.
   * - ``blockage -name N -box {X0 Y0 X1 Y1} -soft 0|1 -max_density D``
     - Creates a placement blockage named N. D is a percentage, and 0
       leaves the density unset. A name already in use stops the replay.
   * - ``macro -inst I -location {X Y} -orient O``
     - Moves a macro, in R0, R180, MX or MY only, and rebuilds rows, end
       caps, taps and the supply grid around both footprints with the
       floorplan scripts of the run configuration. A change that opens a
       macro pin edge holds one such step for each macro of the stack that
       moves, the farthest first.
   * - ``swap_pins -inst I -pins {A B}``
     - Exchanges the nets on two connected input pins of one instance.
   * - ``insert_buffer -net N -loads L -cell M -location {X Y} -name B
       -net_name NN``
     - Inserts buffer B of master M between net N and the listed load
       pins, which move to the new net NN.
   * - ``remove_buffer -inst B``
     - Removes a buffer and joins its input and output nets.
   * - ``reroute -nets L``
     - Marks the listed nets as changed. The tool reroutes them
       incrementally, and a replay routes once, at the end of the list.
       The tool lists no clock net, because it holds clock nets on their
       old routes. A replay accepts a list that names one.

An ``expect`` line follows every legalization step for each instance that
the step moved, and gives the place and orientation the tool saw. A replay
that lands anywhere else stops at that line, so later changes never run
on a placement the tool did not see.

4. Fingerprint
==============

The fingerprint is the SHA-1, in hexadecimal, of a canonical text of the
database. The text holds the die area, then a line for each instance (name,
master, x, y and orientation), then a line for each signal net (name and
its pins, the block pins written ``port:name``). Instance and net lines
are each sorted, and the pins of a net are sorted within their line.
Supply nets and routing are left out, so a database written and read
back keeps its fingerprint.

5. Replay
=========

A replay reads the run configuration, the database named there, the
Liberty of both corners and each mode's SDC, with the load checks of
specification 7.1, and then runs the list from the top. The output
database is written only after the last command has succeeded. The input
database is only read. The checks that stop a replay are listed in the
following table, each with the name that its error message carries
(``congrelief: NAME: detail``). Every one of them ends
``bin/congrelief`` with exit status 2. Inside a relief run the same errors are
failures of the tool and end it with status 1.

===============  ===========================================================
Check            Stops the replay when
===============  ===========================================================
``CHANGES``      the file cannot be read, a line is not a well-formed
                 command, a command or option is unknown, an option is
                 missing or a value has the wrong form
``FINGERPRINT``  the database's fingerprint or units differ from the header
``REPLAY``       a named instance, net or pin is missing or of the wrong
                 kind, a new name is already taken, or an edit did not take
``LEGALIZE``     the legalizer fails
``EXPECT``       an instance is not where the tool saw it
``MACRO``        a macro step cannot be applied (no floorplan scripts in the
                 run configuration, or the rebuilt floorplan fails its checks)
``OUTPUT``       the folder of the output database does not exist
===============  ===========================================================

Gap blockages stay in the replayed database through the clock tree,
global route and detailed route stages, so that every legalization up to
detailed routing's antenna repair honours them. The flow hook
``PRE_FILLCELL_TCL`` (``flow/remove_gaps.tcl``) deletes them before filler
insertion, so that fillers can close the reserved sites.

6. Example
==========

The following list is an example of the form on an ASAP7 block at 1000
DBU per micron, where a site is 54 DBU wide and a row 270 DBU tall. It
pads three cells of hot spot ``H1``, reserves a gap at a channel mouth,
swaps two pins, and splits the loads of a spread net with a buffer. The
fingerprint is shortened here.

.. code-block:: tcl

   header -fingerprint 5d0f3c…e91a -version 0.1.0 -dbu 1000
   change -id C3 -kind padding -hotspot H1
   pad -insts {_04512_ _04513_ _07761_} -left 1 -right 1
   legalize -insts {_04512_ _04513_ _07761_}
   expect -inst _04512_ -location {40770 61290} -orient R0
   expect -inst _04513_ -location {41148 61290} -orient R0
   expect -inst _07761_ -location {40878 61560} -orient MX
   unpad -insts {_04512_ _04513_ _07761_}
   reroute -nets {_01877_ _01878_ _02240_}
   change -id C7 -kind gap -hotspot H2
   blockage -name congrelief_gap_1 -box {118800 52650 121230 54270} -soft 0 -max_density 0
   change -id C12 -kind pin_swap -hotspot H4
   swap_pins -inst _05120_ -pins {A1 A2}
   reroute -nets {_00931_ _00935_}
   change -id C15 -kind buffer -hotspot H3
   insert_buffer -net u_ni.tx_sel -loads {_06001_/S _06002_/S _06017_/S} -cell BUFx4_ASAP7_75t_R -location {96606 70200} -name congrelief_buf_1 -net_name congrelief_net_1
   legalize -insts congrelief_buf_1
   expect -inst congrelief_buf_1 -location {96606 70200} -orient R0
   reroute -nets {u_ni.tx_sel congrelief_net_1}

Changes C3, C7, C12 and C15 are the kept ones among the trials that the
report lists for those spots. The blockage of C7 covers 45 sites in each
of six rows, all of them empty when it was made.
