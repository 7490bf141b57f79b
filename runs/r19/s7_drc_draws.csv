run,column,row,x_um,y_um
seed2,0,3,0.000,29.484
seed2,0,6,0.000,58.968
seed2,1,5,9.953,49.140
seed2,1,6,9.953,58.968
seed2,1,8,9.953,78.624
seed2,1,9,9.953,88.452
seed2,1,13,9.953,127.764
seed2,2,2,19.906,19.656
seed2,2,4,19.906,39.312
seed2,2,5,19.906,49.140
seed2,2,8,19.906,78.624
seed2,2,13,19.906,127.764
seed2,2,14,19.906,137.592
seed2,3,5,29.860,49.140
seed2,3,7,29.860,68.796
seed2,3,8,29.860,78.624
seed2,3,14,29.860,137.592
seed2,4,1,39.813,9.828
seed2,4,2,39.813,19.656
seed2,4,13,39.813,127.764
seed2,5,1,49.766,9.828
seed2,5,2,49.766,19.656
seed2,5,3,49.766,29.484
seed2,6,3,59.719,29.484
seed2,6,11,59.719,108.108
seed2,7,0,69.672,0.000
seed2,7,3,69.672,29.484
seed2,7,4,69.672,39.312
seed2,9,3,89.579,29.484
seed2,9,6,89.579,58.968
seed2,9,14,89.579,137.592
seed2,10,2,99.532,19.656
seed2,10,4,99.532,39.312
seed2,10,5,99.532,49.140
seed2,10,13,99.532,127.764
seed2,10,14,99.532,137.592
seed2,11,9,109.485,88.452
seed2,11,13,109.485,127.764
seed2,12,3,119.438,29.484
seed2,12,13,119.438,127.764
seed2,12,14,119.438,137.592
seed2,13,3,129.391,29.484
seed2,13,4,129.391,39.312
seed2,13,13,129.391,127.764
seed2,14,4,139.345,39.312
seed2,14,13,139.345,127.764
seed2,14,14,139.345,137.592
seed2,15,3,149.298,29.484
seed2,15,5,149.298,49.140
seed2,16,2,159.251,19.656
seed2,17,0,169.204,0.000
seed2,17,2,169.204,19.656
seed2,18,0,179.157,0.000
seed2,18,1,179.157,9.828
seed2,18,2,179.157,19.656
seed2,18,3,179.157,29.484
seed2,19,1,189.110,9.828
seed2,19,2,189.110,19.656
seed2,19,5,189.110,49.140
seed2,20,2,199.064,19.656
seed2,20,4,199.064,39.312
seed2,20,6,199.064,58.968
seed2,20,7,199.064,68.796
seed2,20,8,199.064,78.624
seed2,21,2,209.017,19.656
seed2,21,3,209.017,29.484
seed3,0,5,0.000,49.140
seed3,0,6,0.000,58.968
seed3,1,0,9.953,0.000
seed3,1,3,9.953,29.484
seed3,2,1,19.906,9.828
seed3,2,5,19.906,49.140
seed3,2,12,19.906,117.936
seed3,2,13,19.906,127.764
seed3,3,0,29.860,0.000
seed3,3,3,29.860,29.484
seed3,3,4,29.860,39.312
seed3,3,5,29.860,49.140
seed3,3,8,29.860,78.624
seed3,3,12,29.860,117.936
seed3,3,13,29.860,127.764
seed3,3,14,29.860,137.592
seed3,4,4,39.813,39.312
seed3,5,0,49.766,0.000
seed3,5,1,49.766,9.828
seed3,5,2,49.766,19.656
seed3,5,3,49.766,29.484
seed3,6,1,59.719,9.828
seed3,6,4,59.719,39.312
seed3,6,5,59.719,49.140
seed3,6,6,59.719,58.968
seed3,6,7,59.719,68.796
seed3,6,9,59.719,88.452
seed3,6,11,59.719,108.108
seed3,7,2,69.672,19.656
seed3,7,14,69.672,137.592
seed3,8,3,79.625,29.484
seed3,9,3,89.579,29.484
seed3,10,2,99.532,19.656
seed3,10,13,99.532,127.764
seed3,11,4,109.485,39.312
seed3,11,8,109.485,78.624
seed3,11,13,109.485,127.764
seed3,12,3,119.438,29.484
seed3,13,3,129.391,29.484
seed3,13,13,129.391,127.764
seed3,13,14,129.391,137.592
seed3,14,0,139.345,0.000
seed3,14,1,139.345,9.828
seed3,14,2,139.345,19.656
seed3,14,13,139.345,127.764
seed3,15,1,149.298,9.828
seed3,15,3,149.298,29.484
seed3,15,6,149.298,58.968
seed3,15,13,149.298,127.764
seed3,16,2,159.251,19.656
seed3,16,13,159.251,127.764
seed3,17,1,169.204,9.828
seed3,17,2,169.204,19.656
seed3,18,0,179.157,0.000
seed3,18,2,179.157,19.656
seed3,18,3,179.157,29.484
seed3,18,4,179.157,39.312
seed3,19,2,189.110,19.656
seed3,19,3,189.110,29.484
seed3,19,7,189.110,68.796
seed3,20,2,199.064,19.656
seed3,20,3,199.064,29.484
seed3,20,4,199.064,39.312
seed3,20,5,199.064,49.140
seed3,20,6,199.064,58.968
seed3,20,7,199.064,68.796
seed4,0,6,0.000,58.968
seed4,1,2,9.953,19.656
seed4,1,3,9.953,29.484
seed4,1,6,9.953,58.968
seed4,1,8,9.953,78.624
seed4,2,1,19.906,9.828
seed4,2,4,19.906,39.312
seed4,2,5,19.906,49.140
seed4,2,6,19.906,58.968
seed4,2,13,19.906,127.764
seed4,2,14,19.906,137.592
seed4,3,5,29.860,49.140
seed4,4,1,39.813,9.828
seed4,4,4,39.813,39.312
seed4,4,5,39.813,49.140
seed4,4,12,39.813,117.936
seed4,4,13,39.813,127.764
seed4,4,14,39.813,137.592
seed4,5,4,49.766,39.312
seed4,5,12,49.766,117.936
seed4,5,14,49.766,137.592
seed4,6,0,59.719,0.000
seed4,6,1,59.719,9.828
seed4,6,2,59.719,19.656
seed4,6,3,59.719,29.484
seed4,6,6,59.719,58.968
seed4,6,11,59.719,108.108
seed4,7,3,69.672,29.484
seed4,7,4,69.672,39.312
seed4,8,8,79.625,78.624
seed4,8,13,79.625,127.764
seed4,9,2,89.579,19.656
seed4,10,1,99.532,9.828
seed4,10,3,99.532,29.484
seed4,10,9,99.532,88.452
seed4,10,10,99.532,98.280
seed4,11,1,109.485,9.828
seed4,11,14,109.485,137.592
seed4,12,14,119.438,137.592
seed4,13,3,129.391,29.484
seed4,14,0,139.345,0.000
seed4,14,1,139.345,9.828
seed4,14,2,139.345,19.656
seed4,14,3,139.345,29.484
seed4,15,0,149.298,0.000
seed4,15,1,149.298,9.828
seed4,15,2,149.298,19.656
seed4,15,3,149.298,29.484
seed4,15,4,149.298,39.312
seed4,15,7,149.298,68.796
seed4,15,12,149.298,117.936
seed4,16,2,159.251,19.656
seed4,16,3,159.251,29.484
seed4,16,12,159.251,117.936
seed4,16,14,159.251,137.592
seed4,17,1,169.204,9.828
seed4,17,3,169.204,29.484
seed4,17,4,169.204,39.312
seed4,18,3,179.157,29.484
seed4,19,2,189.110,19.656
seed4,19,3,189.110,29.484
seed4,19,5,189.110,49.140
seed4,20,3,199.064,29.484
seed4,20,4,199.064,39.312
seed4,21,6,209.017,58.968
seed4,21,8,209.017,78.624
seed6,0,5,0.000,49.140
seed6,1,1,9.953,9.828
seed6,1,3,9.953,29.484
seed6,1,5,9.953,49.140
seed6,1,10,9.953,98.280
seed6,2,0,19.906,0.000
seed6,2,1,19.906,9.828
seed6,2,2,19.906,19.656
seed6,2,5,19.906,49.140
seed6,2,6,19.906,58.968
seed6,2,7,19.906,68.796
seed6,2,8,19.906,78.624
seed6,2,14,19.906,137.592
seed6,3,1,29.860,9.828
seed6,3,3,29.860,29.484
seed6,3,5,29.860,49.140
seed6,3,12,29.860,117.936
seed6,4,1,39.813,9.828
seed6,4,7,39.813,68.796
seed6,4,8,39.813,78.624
seed6,4,12,39.813,117.936
seed6,5,0,49.766,0.000
seed6,5,3,49.766,29.484
seed6,5,13,49.766,127.764
seed6,6,3,59.719,29.484
seed6,6,4,59.719,39.312
seed6,6,5,59.719,49.140
seed6,6,7,59.719,68.796
seed6,6,8,59.719,78.624
seed6,7,4,69.672,39.312
seed6,8,2,79.625,19.656
seed6,8,3,79.625,29.484
seed6,8,13,79.625,127.764
seed6,9,3,89.579,29.484
seed6,9,13,89.579,127.764
seed6,10,2,99.532,19.656
seed6,10,6,99.532,58.968
seed6,10,13,99.532,127.764
seed6,11,3,109.485,29.484
seed6,11,13,109.485,127.764
seed6,12,2,119.438,19.656
seed6,12,3,119.438,29.484
seed6,12,14,119.438,137.592
seed6,13,3,129.391,29.484
seed6,13,4,129.391,39.312
seed6,13,5,129.391,49.140
seed6,14,14,139.345,137.592
seed6,15,1,149.298,9.828
seed6,15,3,149.298,29.484
seed6,15,14,149.298,137.592
seed6,16,2,159.251,19.656
seed6,16,3,159.251,29.484
seed6,16,13,159.251,127.764
seed6,16,14,159.251,137.592
seed6,17,2,169.204,19.656
seed6,18,0,179.157,0.000
seed6,18,3,179.157,29.484
seed6,19,2,189.110,19.656
seed6,19,4,189.110,39.312
seed6,20,2,199.064,19.656
seed6,20,3,199.064,29.484
seed6,20,4,199.064,39.312
seed6,20,7,199.064,68.796
seed6,20,8,199.064,78.624
seed6,21,3,209.017,29.484
seed6,21,8,209.017,78.624
