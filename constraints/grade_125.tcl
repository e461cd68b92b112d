# SPEED GRADE 125 MHZ
set ::speed_grade 125
set ::core_period 8.0
