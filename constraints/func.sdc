# Pontoise-ASP functional mode (ps, fF)

set mode func
set clk_period 1000
set pclk_period 10000

source [file join [file dirname [info script]] pontoise_asp.tcl]
