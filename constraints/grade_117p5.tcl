# SPEED GRADE 117.5 MHZ
set ::speed_grade 117p5
set ::core_period 8.51
