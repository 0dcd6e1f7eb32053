VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70200 86400 ) ;
# The bottom and top rows set the core, 70.2 x 86.4 um.
ROW ROW_0 asap7sc7p5t 0 0 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 FS DO 1300 BY 1 STEP 54 0 ;
# The staging banks fill 38.6% of the core, l3_req is on the north edge, tsv_data is on
# M6, chain 0 is stitched in the reverse of its record and u_chain1_b runs on scan_clk.
# Chain 2 is recorded on clk but runs on scan_clk, and an AND gate drives the clock of
# chain 3. Chain 0 is clocked through a buffer and a clock gate, which the trace passes.
# The taps count in the utilization, and the decap does not.
COMPONENTS 23 ;
- u_staging_out0 fakeregfile_64x64 + FIXED ( 0 1080 ) FN ;
- u_staging_out1 fakeregfile_64x64 + FIXED ( 0 29160 ) FN ;
- u_staging_out2 fakeregfile_64x64 + FIXED ( 0 57240 ) FN ;
- u_staging_out3 fakeregfile_64x64 + FIXED ( 23360 15120 ) N ;
- u_staging_out4 fakeregfile_64x64 + FIXED ( 23360 43200 ) N ;
- u_staging_in0 fakeregfile_64x64 + FIXED ( 61840 1080 ) N ;
- u_staging_in1 fakeregfile_64x64 + FIXED ( 61840 29160 ) N ;
- u_staging_in2 fakeregfile_64x64 + FIXED ( 61840 57240 ) N ;
- u_staging_in3 fakeregfile_64x64 + FIXED ( 38480 15120 ) FN ;
- u_staging_in4 fakeregfile_64x64 + FIXED ( 38480 43200 ) FN ;
- u_chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 32400 0 ) N ;
- u_chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 33750 0 ) N ;
- u_chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 32400 86130 ) FS ;
- u_chain1_b SDFHx1_ASAP7_75t_R + PLACED ( 33750 86130 ) FS ;
- u_chain2_a SDFHx1_ASAP7_75t_R + PLACED ( 35100 86130 ) FS ;
- u_chain3_a SDFHx1_ASAP7_75t_R + PLACED ( 36450 86130 ) FS ;
- u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 35100 0 ) N ;
- u_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 35370 0 ) N ;
- u_clock_and AND2x2_ASAP7_75t_R + PLACED ( 36342 0 ) N ;
- u_decap DECAPx10_ASAP7_75t_R + PLACED ( 37044 0 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 31806 0 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 38340 0 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 31806 86130 ) FS ;
END COMPONENTS
PINS 14 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 35100 86400 ) N ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 35532 86400 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 33372 86400 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 33804 86400 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 34236 86400 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 34668 86400 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 36864 86400 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 37296 86400 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 37728 86400 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 38160 86400 ) N ;
- tsv_data + NET tsv_data + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 -64 ) ( 16 0 ) + PLACED ( 36000 86400 ) N ;
- l3_req + NET l3_req + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 36432 86400 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M5 ( -500 -500 ) ( 500 500 ) + FIXED ( 10000 43200 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M5 ( -500 -500 ) ( 500 500 ) + FIXED ( 55000 43200 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD + USE POWER ;
- VSS + USE GROUND ;
END SPECIALNETS
NETS 17 ;
- clk ( PIN clk ) ( u_clock_buffer A ) ( u_chain1_a CLK ) ( u_clock_and A ) + USE CLOCK ;
- clk_buffered ( u_clock_buffer Y ) ( u_clock_gate CLK ) + USE CLOCK ;
- clk_gated ( u_clock_gate GCLK ) ( u_chain0_a CLK ) ( u_chain0_b CLK ) + USE CLOCK ;
- clk_and ( u_clock_and Y ) ( u_chain3_a CLK ) + USE CLOCK ;
- scan_clk ( PIN scan_clk ) ( u_chain1_b CLK ) ( u_chain2_a CLK ) + USE CLOCK ;
- scan_in[0] ( PIN scan_in[0] ) ( u_chain0_a SI ) ;
- chain0_link ( u_chain0_a QN ) ( u_chain0_b SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_chain0_b QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain1_a SI ) ;
- chain1_link ( u_chain1_a QN ) ( u_chain1_b SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_chain1_b QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_chain2_a SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( u_chain2_a QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_chain3_a SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( u_chain3_a QN ) ;
- tsv_data ( PIN tsv_data ) ;
- l3_req ( PIN l3_req ) ;
END NETS
END DESIGN
