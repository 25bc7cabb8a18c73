// N1 lockstep shadow binding

`timescale 1ps/1fs

bind margay_rxa rxa_n1_shadow u_n1_lockstep (.*);
