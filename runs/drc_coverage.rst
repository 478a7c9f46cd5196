DRC coverage of release 1.2
===========================

The sign-off command's ``drc`` check runs the deck on 65 of the die's 325 windows of about 10 um a run, and
``--seed`` draws others. We ran it alone on release 1.2's final layout (the candidate built at commit
a0e954b, whose final DEF the clean release build wrote byte for byte, ``release_1_2.rst``), once for each
seed and each run with its own output folder, two cores a run and up to seven runs at once:

.. code-block:: text

   signoff run signoff/hxe.toml -j 2 --only drc --seed N --out build/signoff/drc-N

Seeds 1 to 29 and 101 to 124 and 126 ran (runs ``drc-12-1`` to ``drc-12-126``), besides signoff-10's own
draw. A run took 1,146 to 1,612 s, 1,332 s on average. ``scripts/drc_coverage.py`` places each drawn window
on the die's grid by the vias in its GDS clip, which reach about 0.6 um beyond the window's square, and
counts the squares. A window whose vias lie off its square's centre by more than 2 um, or spread more than
2 um beyond it, stops the script, so a window half over a macro cannot land on a neighbouring square
unnoticed; none did. Its output, for the runs in the order that they ran:

.. code-block:: text

   run                      windows   new  so far  judged   stock  drc
   hxe                           65    65      65       0   83787  pass
   drc-1                         65    39     104       0   84427  pass
   drc-2                         65    30     134       0   80918  pass
   drc-3                         65    18     152       0   83252  pass
   drc-4                         65    14     166       0   80233  pass
   drc-5                         65    11     177       0   76626  pass
   drc-6                         65     4     181       0   80397  pass
   drc-7                         65     8     189       0   79659  pass
   drc-8                         65     8     197       0   80318  pass
   drc-9                         65    11     208       0   76043  pass
   drc-10                        65     2     210       0   81543  pass
   drc-11                        65     9     219       0   78333  pass
   drc-12                        65    10     229       0   74889  pass
   drc-13                        65     3     232       0   79993  pass
   drc-14                        65     3     235       0   79077  pass
   drc-15                        65     4     239       0   80503  pass
   drc-16                        65     0     239       0   85105  pass
   drc-17                        65     2     241       0   84801  pass
   drc-18                        65     3     244       0   81768  pass
   drc-19                        65     3     247       0   77569  pass
   drc-20                        65     2     249       0   81408  pass
   drc-21                        65     5     254       0   78822  pass
   drc-22                        65     6     260       0   80371  pass
   drc-23                        65     0     260       0   78423  pass
   drc-24                        65     1     261       0   80791  pass
   drc-25                        65     2     263       0   80234  pass
   drc-26                        65     1     264       0   77841  pass
   drc-27                        65     3     267       0   85195  pass
   drc-28                        65     2     269       0   80502  pass
   drc-29                        65     0     269       0   84549  pass
   drc-101                       65     1     270       0   79611  pass
   drc-102                       65     2     272       0   82544  pass
   drc-103                       65     1     273       0   80089  pass
   drc-104                       65     0     273       0   82547  pass
   drc-105                       65     1     274       0   83382  pass
   drc-106                       65     1     275       0   78233  pass
   drc-107                       65     1     276       0   78476  pass
   drc-108                       65     0     276       0   82642  pass
   drc-109                       65     1     277       0   79740  pass
   drc-110                       65     0     277       0   82074  pass
   drc-111                       65     1     278       0   81286  pass
   drc-112                       65     2     280       0   79497  pass
   drc-113                       65     0     280       0   79967  pass
   drc-114                       65     1     281       0   80954  pass
   drc-115                       65     0     281       0   80088  pass
   drc-116                       65     1     282       0   75286  pass
   drc-117                       65     0     282       0   82672  pass
   drc-118                       65     1     283       0   76510  pass
   drc-119                       65     0     283       0   83233  pass
   drc-120                       65     0     283       0   81227  pass
   drc-121                       65     0     283       0   83825  pass
   drc-122                       65     1     284       0   78524  pass
   drc-123                       65     0     284       0   80356  pass
   drc-124                       65     2     286       0   82811  pass
   drc-126                       65     1     287       0   81488  pass

   north row first: # drawn, . not drawn, M drawn and m not drawn, both mostly under a macro
    12 ##############MMM#####.##
    11 ####M#########MMMM##M###.
    10 ####M.########mmmM##M####
     9 ####M##M######mmmM##M##.#
     8 ######Mm##m###mMMM##M####
     7 ######Mm##M###mMmM##M###.
     6 ######Mm##M###mmm########
     5 ######Mm##M###MMM########
     4 ######MM##M###mMM########
     3 ######Mm##M###.##########
     2 ######mM##M..#.##########
     1 ######Mm##m##.###########
     0 ######.M##m##..#####.#.##

   squares of 9.82 x 9.76 um: 287 of 325 drawn (88%), 243 of the 258 not mostly under a macro (94%)

No run found a marker beyond those that stock blocks also give (column ``judged``), so nothing needed
fixing. The 55 draws covered 287 of the 325 squares (88%), and 243 of the 258 squares not mostly under a
macro (94%). The other 38 were drawn by no run: 23 lie mostly under the SRAM macros, which are black boxes
taken as their LEF pins. Of the 15 others, eight are edge squares (five on the south row, two on the east
column, one on the north row), whose windows reach into the 4.32 um margin outside the core, and seven lie
inside, five of them in the band south of the link store (columns 11 to 14, rows 1 to 3).

What stopped it: the sample leans towards some windows. The first five seeds brought 11 to 39 new squares
each, seeds 10 to 29 at most 10, and the last 25 runs two or fewer, ten of them none; at about 22 minutes
a run on two cores, the remaining squares would need many more hours of runs with no sign that the edge and
macro squares come up. Further seeds were still running when this record was written and are not counted.
