# Pontoise-ASP scan shift mode (ps, fF)

set mode shift
set clk_period 10000
set pclk_period 10000

source [file join [file dirname [info script]] pontoise_asp.tcl]
