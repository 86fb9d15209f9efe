run,record,rtl,stage,setup_worst_slack_ns,setup_tns_ns,hold_worst_slack_ns,route_overflow,drc,cell_area_um2,utilization_pct
trial-1,place-congestion,units before the branch-metric unit,place,-0.314,-0.525,-0.583,24,not routed,809282,53.1
trial-2,place-congestion,units before the branch-metric unit,place,0.095,0.000,-0.586,138,not routed,819232,53.4
trial-3,place-congestion,units before the branch-metric unit,place,0.013,0.000,-0.561,0,not routed,820677,53.5
trial-4,place-congestion,units before the branch-metric unit,place,-0.441,-10.353,-0.585,6,not routed,819312,53.4
trial-5,place-congestion,units before the branch-metric unit,place,0.229,0.000,-0.532,0,not routed,805900,53.3
full-1,first-synthesis,all units at 16 ACS units before 95997cd,place,-0.356,-1.107,-0.631,15,not routed,1460260,53.4
full-2,first-synthesis,all units at 16 ACS units before 95997cd,place,-0.350,-7.597,-0.611,0,not routed,1451079,53.4
full-3,first-synthesis,all units at 16 ACS units before 95997cd,place,-0.689,-8.246,-0.591,0,not routed,1444524,53.4
full-4,first-synthesis,95997cd at 8 ACS units,place,-1.062,-100.138,-0.547,1,not routed,1393457,53.6
full-5,first-synthesis,5bd29dc at 8 ACS units,place,-0.250,-3.497,-0.615,1,not routed,1416758,53.6
full-6,macro-halo,3d7e1aa at 8 ACS units,place,-0.099,-0.172,-0.601,0,not routed,1414085,53.6
