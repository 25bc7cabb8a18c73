// Lockstep shadow binding

`timescale 1ps/1fs

bind margay_rxa rxa_lockstep_shadow u_lockstep (.*);
