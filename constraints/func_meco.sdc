# the shadow QP' of u_ctrl and the nets of the metal-only fix's gates
set shadow_qp [get_cells {u_ctrl.settings\[80\]$_DFF_P_ u_ctrl.settings\[81\]$_DFF_P_ u_ctrl.settings\[82\]$_DFF_P_
  u_ctrl.settings\[83\]$_DFF_P_ u_ctrl.settings\[84\]$_DFF_P_ u_ctrl.settings\[85\]$_DFF_P_}]
set fix_nets [get_nets meco_*]

# the shadow QP' loads only at a picture start, with no macroblock in flight, and the costing that reads the fix's
# gates starts many cycles later, so paths from it through those gates get two cycles; tests/meco_mcp asserts in
# every test of the testbench that neither the costing nor a commit engine runs in the cycle of a change and the
# two after it
set_multicycle_path -setup 2 -from $shadow_qp -through $fix_nets
# hold is checked against the edge after the launch, as on a one-cycle path
set_multicycle_path -hold 1 -from $shadow_qp -through $fix_nets
