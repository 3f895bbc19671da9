run,commit,lanes,abc_target_ps,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_ff_ps,overflow,drc,std_cells,cell_area_um2,utilization_pct,record
001,06ceb2e,32/28/24,943,synthesis,,,,,,72451/70151/65702,9501/9244/8674,,001_first_synthesis.rst
002a,5b66bf9,32,943,placement,-304.0,-166665,-16.2,,,82346,10624,50.9,002_placement_timing.rst
002b,5b66bf9,24,943,placement,-379.7,-218833,-16.0,,,86884,11055,51.7,002_placement_timing.rst
002c,5b66bf9,24,700,placement,-130.8,-40979,-16.7,,,77915,10288,50.0,002_placement_timing.rst
002d,5b66bf9,24,550,placement,-52.8,-8121,-16.5,,,77405,10258,49.9,002_placement_timing.rst
002e,986143a,24,550,placement,+69.6,0,-16.5,,,83631,11186,50.3,002_placement_timing.rst
003a,28d0e69,24,550,placement with scan chains,+26.2,0,-12.7,,,72228,10746.5,49.2,003_first_full_pass.rst
003b,9c000c9,24,550,clock tree and repair,-69.9,-118.9,+12.5,,,,,,003_first_full_pass.rst
003c,9c000c9,24,550,global route,-40.6,,-2.5,0,,,,,003_first_full_pass.rst
003d,ba9cb57,24,550,detailed route and final (extracted),-56.2,-138.2,-3.4,0,0,93443,12439.4,54.0,003_first_full_pass.rst
004a,f8cf55c,24,550,clock tree and repair (development build; 2W2S upper tree),+8.9,0,+14.2,,,,,,004_closure.rst
004b,f8cf55c,24,550,global route with repair (development build),+20.7,,+10.2,0,,,,,004_closure.rst
004c,87bbc62,24,550,detailed route with the 2W2S upper tree (release build; stopped at 162 markers after 14 iterations),,,,0,162,,,,004_closure.rst
004d,bdc5f7c,24,550,clock tree and repair (release build; 1W2S upper tree),+0.2,0,+14.2,,,,,,004_closure.rst
004e,bdc5f7c,24,550,global route with repair (release build),+20.1,,+10.2,0,,,,,004_closure.rst
004f,bdc5f7c,24,550,detailed route and final (extracted; release build),-8.3,-8.3,+8.4,0,0,79210,11426.9,51.4,004_closure.rst
004g,7544c43,24,550,final stage with SLVT twins on the last setup misses,+8.7,0,+8.4,0,0,79210,,,004_closure.rst
005a,87a7064,24,550,global route with repair (release 1.0),+20.1,,+10.2,0,,,,,005_release.rst
005b,87a7064,24,550,detailed route and final stage (release 1.0; sign-off),+8.7,0,+3.7,0,0,79210,11426.9,51.4,005_release.rst
006a,0b6e049,24,550,global route with a 20% slew margin (trial on run 005's 4_cts.odb),+20.1,,+10.2,,,,,,005_release.rst
006b,0b6e049,24,550,global route with a 30% slew margin (trial on run 005's 4_cts.odb),+20.1,,+10.2,0,,79265,,,005_release.rst
007a,fc053ba,24,550,global route with repair and a 30% slew margin (release 1.1),+20.1,,+10.2,0,,,,,007_release.rst
007b,fc053ba,24,550,detailed route and final stage (release 1.1; sign-off),+23.1,0,+3.6,0,0,79265,11437.5,51.4,007_release.rst
008,993244f,24,550,rebuild of release 1.1 from a clean checkout; release check (SIGNOFF FAIL on rtl only),+23.1,0,+3.6,0,0,79265,11437.5,51.4,008_release_check.rst
009a,66ee59b,24,550,RTL match trials: RTL change alone FAIL (72 registers and 21 macro inputs); with every register kept PASS,,,,,,,,,009_development.rst
009b,235ca4a,24,550,tree stage on the development build: insertion estimate 366.9 -> 336.0 ps; 5069 -> 4973 hold cells,+10.5,,+11.2,,,,,,009_development.rst
009c,6cfcd27,24,550,tree stage on the release netlist: insertion estimate 364.8 -> 342.0 ps; 2001 hold cells with a 10 ps scan margin,+5.6,,+6.0,,,,,,009_development.rst
010,b5e1a0e,24,550,first release build of 1.2: hold at FF -9.6 ps after routing stopped the final stage,+6.2,,-9.6,0,0,,,,010_release_attempt.rst
011a,431153a,24,550,global route with repair (release 1.2),+20.8,,+10.1,0,,,,,011_release.rst
011b,431153a,24,550,detailed route and final stage (release 1.2; sign-off PASS),+11.1,0,+4.7,0,0,77380,11321.9,51.1,011_release.rst
012a,bfbf645,24,550,ECO patch and repair on run 011's database (1121 patch cells; 866 swept; placement estimates),+11.2,,+11.1,,,,,,012_eco_development.rst
012b,bfbf645,24,550,ECO detailed route and final stage (release 1.3; sign-off FAIL: frozen clocks electrical goals record),+13.2,0,+5.0,0,0,77706,11367,,012_eco_development.rst
013,10a7461,24,550,clean-checkout make signoff: release 1.2 rebuilt (final figures equal run 011); stopped in the ECO repair step on one overlap (DPL-0033),+11.1,0,+4.7,0,0,,,,013_release_attempt.rst
014a,c0444ed,24,550,release 1.2.1 (row counter mend) new run: synthesis to detailed route; final stage stopped on hold at FF (-12.8 ps at a row buffer macro write address),+13.4,0,-12.8,0,0,,,,014_release.rst
014,1cb6724,24,550,release 1.2.1: hold ECO on the routed database (5 delay cells) and final swaps; make signoff --record SIGNOFF PASS bwe-r121 and --release SIGNOFF PASS,+15.6,0,+0.1,0,0,77486,11329,51.1,014_release.rst
015,79f3fd1,24,550,release 1.2.1 from run 014's routed database with the hold thresholds in ps: hold ECO (10 delay cells) and final swaps; make signoff --record SIGNOFF PASS bwe-r121 and --release SIGNOFF PASS,+15.6,0,+2.6,0,0,77491,11329,51.1,015_release.rst
015b,807ba43,24,550,clean-checkout make signoff from an empty build folder: final DEF equal to run 015's and every sign-off figure but a simulation time equal; SIGNOFF PASS bwe-r121 (record compared) and every own script passed,+15.6,0,+2.6,0,0,77491,11329,51.1,015_release.rst
