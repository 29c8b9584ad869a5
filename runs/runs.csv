run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
1,a677616,placed,-149.4,-1796.0,-5.1,0,,14425
2,44d4c7c,placed,-0.7,-0.7,-2.7,0,,14473
3,bb610b8,synthesized,,,,,,12552
4,bb610b8,placed,-127.4,-984.6,-5.3,0,,14382
5,bb610b8,placed,-153.8,-1182.6,-4.6,0,,14376
6,80f9391,cts,44.0,0.0,11.6,0,,14645
7,0df5f88,cts,37.0,0.0,10.4,0,,14593
8,8dffb63,global_route,-13.9,-15.0,14.6,0,,
9,8dffb63,routed,16.2,0.0,14.6,0,667,
10,8dffb63,routed,6.3,0.0,13.3,0,126,
11,32fb4b9,routed,23.3,0.0,14.6,0,0,
12,32fb4b9,routed,21.6,0.0,11.9,0,0,
13,05b2c25,routed,18.9,0.0,12.1,0,0,
14,8c455d4,routed,29.3,0.0,11.7,0,0,15161
15,8c455d4,final,67.8,0.0,13.4,0,0,15231
16,3d351ea,final,88.3,0.0,8.8,0,0,13655
17,5dee261,final,88.3,0.0,8.8,0,,13655
18,efaadcc,signoff,96.4,0.0,12.2,0,0,13655
19,ee9ce4a,eco,81.2,0.0,10.0,0,0,13655
20,73236ac,release,96.4,0.0,12.2,0,0,13655
21,8f76e4d,final,22.9,0.0,14.2,0,0,13658
22,8f76e4d,signoff,34.8,0.0,13.9,0,0,13658
23,d32c500,signoff,34.8,0.0,13.9,0,0,13658
24,03758cd,release,34.8,0.0,13.9,0,0,13658
25,1544876,final,28.2,0.0,14.1,0,0,13665
26,d35c2dd,bench,,,,,,
27,8dc84de,signoff,65.5,0.0,4.3,0,0,13703
28,23c9763,signoff,68.5,0.0,12.9,0,,13692
29,a992996,placed,115.5,0.0,12.2,,,13006
30,a992996,final,90.8,0.0,12.7,0,,13712
31,6860d04,signoff,86.2,0.0,10.4,0,0,13690
32,1d342a9,release,86.2,0.0,10.4,0,0,13690
33,6c63814,final,88.8,0.0,7.9,0,,13687
34,b311aa8,signoff,105.7,0.0,1.1,0,,13703
35,bd10f5a,final,105.8,0.0,1.1,0,0,13703
36,5ccc4da,metal_eco,39.9,0.0,13.0,,,
37,193bf40,signoff,105.7,0.0,1.1,,0,13703
38,97aedeb,release,105.7,0.0,1.1,,0,13703
39,a1ea7e7,signoff,66.5,0.0,10.5,,0,13930
40,dc8bc92,record,103.0,0.0,13.8,,,13889
41,d55f315,release,103.0,0.0,13.8,,0,13889
42,29f92a6,release,103.0,0.0,13.8,,0,13889
43,996375e,record,82.1,0.0,6.6,,0,13715
44,883f850,record,78.6,0.0,8.7,,0,14162
45,cbea914,record,25.0,0.0,9.1,,,
46,87b94d2,release,82.1,0.0,6.6,,0,13715
