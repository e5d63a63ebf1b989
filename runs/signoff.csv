name,figure,value
tsumebite_iommu,bench_hit_latency_cycles,6
tsumebite_iommu,bench_hit_translations_per_cycle,2
tsumebite_iommu,cell_area_um2,16719
tsumebite_iommu,core_area_um2,42305.8
tsumebite_iommu,die_area_um2,43401
tsumebite_iommu,excepted_endpoints,680
tsumebite_iommu,exceptions,14
tsumebite_iommu,hold_slack_ns,-0.005143
tsumebite_iommu,max_delays_ns,11
tsumebite_iommu,period_ns,1
tsumebite_iommu,power_mw,157.651
tsumebite_iommu,setup_slack_ns,-0.006234
tsumebite_iommu,synth_cells,87058
tsumebite_iommu,timed_endpoints,85799
tsumebite_iommu,wire_length_um,1.16178e+06
