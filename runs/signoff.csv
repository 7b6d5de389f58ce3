name,figure,value
ulta_site,bench_cycles,12414
ulta_site,bench_site_words_checked,12378
ulta_site,cell_area_um2,227633
ulta_site,core_area_um2,651344
ulta_site,die_area_um2,686562
ulta_site,excepted_endpoints,0
ulta_site,exceptions,3
ulta_site,hold_slack_ns,0.05498
ulta_site,period_ns,8.138
ulta_site,power_mw,26.5082
ulta_site,setup_slack_ns,0.308192
ulta_site,synth_cells,12300
ulta_site,timed_endpoints,8850
ulta_site,wire_length_um,512177
