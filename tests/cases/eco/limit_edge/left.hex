00532000
0053b425
0054484a
0054dc6f
00557094
000604b9
000698de
00072d03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
000c6250
000cf675
000d8a9a
000e1ebf
000eb2e4
000f4709
000fdb2e
00006f53
00010378
0001979d
00022bc2
0002bfe7
0003500c
0003e431
00047856
00050c7b
0055a0a0
005634c5
0056c8ea
00575d0f
0057f134
00588559
0059197e
0059ada3
005a41c8
000ad5ed
000b6a12
000bfe37
000c925c
000d2681
000dbaa6
000e4ecb
000ee2f0
000f7715
00000b3a
00009f5f
00013384
0001c7a9
00025bce
0002eff3
00038018
0004143d
0004a862
00053c87
0005d0ac
000664d1
0006f8f6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
000c2e43
000cc268
000d568d
000deab2
000e7ed7
000f12fc
000fa721
00603b46
0060cf6b
00616390
0061f7b5
00628bda
00631fff
0063b024
00644449
0064d86e
00656c93
000600b8
000694dd
00072902
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
000c5e4f
000cf274
000d8699
000e1abe
000eaee3
000f4308
000fd72d
00006b52
0000ff77
0001939c
000227c1
0002bbe6
00034c0b
0003e030
00047455
0005087a
00059c9f
000630c4
0006c4e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
000bfa36
000c8e5b
000d2280
000db6a5
000e4aca
000edeef
000f7314
00000739
00009b5e
00012f83
0001c3a8
000257cd
0002ebf2
00037c17
0004103c
0004a461
00053886
0005ccab
000660d0
0006f4f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
000c2a42
000cbe67
000d528c
000de6b1
000e7ad6
000f0efb
000fa320
00003745
0000cb6a
00015f8f
0001f3b4
000287d9
00031bfe
0003ac23
00044048
0004d46d
00056892
0005fcb7
000690dc
00072501
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
000c5a4e
000cee73
000d8298
000e16bd
000eaae2
000f3f07
000fd32c
00006751
0000fb76
00018f9b
000223c0
0002b7e5
0003480a
0003dc2f
00047054
00050479
0005989e
00062cc3
0006c0e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
000bf635
000c8a5a
000d1e7f
000db2a4
000e46c9
000edaee
000f6f13
00000338
0000975d
00012b82
0001bfa7
000253cc
0002e7f1
00037816
00040c3b
0004a060
00053485
0005c8aa
00065ccf
0006f0f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
000c2641
000cba66
000d4e8b
000de2b0
000e76d5
000f0afa
000f9f1f
00003344
0000c769
00015b8e
0001efb3
000283d8
000317fd
0003a822
00043c47
0004d06c
00056491
0005f8b6
00068cdb
00072100
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
000c564d
000cea72
000d7e97
000e12bc
000ea6e1
000f3b06
000fcf2b
00006350
0000f775
00018b9a
00021fbf
0002b3e4
00034409
0003d82e
00046c53
00050078
0005949d
000628c2
0006bce7
0007510c
0007e531
00087956
00090d7b
0009a1a0
000a35c5
000ac9ea
000b5e0f
000bf234
000c8659
000d1a7e
000daea3
000e42c8
000ed6ed
000f6b12
000fff37
0000935c
00012781
0001bba6
00024fcb
0002e3f0
00037415
0004083a
00049c5f
00053084
0005c4a9
000658ce
0006ecf3
00078118
0008153d
0008a962
00093d87
0009d1ac
000a65d1
000af9f6
000b8e1b
000c2240
000cb665
000d4a8a
000ddeaf
000e72d4
000f06f9
000f9b1e
00002f43
0000c368
0001578d
0001ebb2
00027fd7
000313fc
0003a421
00043846
0004cc6b
00056090
0005f4b5
000688da
00071cff
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
000c524c
000ce671
000d7a96
000e0ebb
000ea2e0
000f3705
000fcb2a
00005f4f
0000f374
00018799
00021bbe
0002afe3
00034008
0003d42d
00046852
0004fc77
0005909c
000624c1
0006b8e6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
000bee33
000c8258
000d167d
000daaa2
000e3ec7
000ed2ec
000f6711
000ffb36
00008f5b
00012380
0001b7a5
00024bca
0002dfef
00037014
00040439
0004985e
00052c83
0005c0a8
000654cd
0006e8f2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
000c1e3f
000cb264
000d4689
000ddaae
000e6ed3
000f02f8
000f971d
00002b42
0000bf67
0001538c
0001e7b1
00027bd6
00030ffb
0003a020
00043445
0004c86a
00055c8f
0005f0b4
000684d9
000718fe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
000c4e4b
000ce270
000d7695
000e0aba
000e9edf
000f3304
000fc729
00005b4e
0000ef73
00018398
000217bd
0002abe2
00033c07
0003d02c
00046451
0004f876
00058c9b
000620c0
0006b4e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
000bea32
000c7e57
000d127c
000da6a1
000e3ac6
000eceeb
000f6310
000ff735
00008b5a
00011f7f
0001b3a4
000247c9
0002dbee
00036c13
00040038
0004945d
00052882
0005bca7
000650cc
0006e4f1
00077916
00080d3b
0008a160
00093585
0009c9aa
000a5dcf
000af1f4
000b8619
000c1a3e
000cae63
000d4288
000dd6ad
000e6ad2
000efef7
000f931c
00002741
0000bb66
00014f8b
0001e3b0
000277d5
00030bfa
00039c1f
00043044
0004c469
0005588e
0005ecb3
000680d8
000714fd
0007a922
00083d47
0008d16c
00096591
0009f9b6
000a8ddb
000b2200
000bb625
000c4a4a
000cde6f
000d7294
000e06b9
000e9ade
000f2f03
000fc328
0000574d
0000eb72
00017f97
000213bc
0002a7e1
00033806
0003cc2b
00046050
0004f475
0005889a
00061cbf
0006b0e4
00074509
0007d92e
00086d53
00090178
0009959d
000a29c2
000abde7
000b520c
000be631
000c7a56
000d0e7b
000da2a0
000e36c5
000ecaea
000f5f0f
000ff334
00008759
00011b7e
0001afa3
000243c8
0002d7ed
00036812
0003fc37
0004905c
00052481
0005b8a6
00064ccb
0006e0f0
00077515
0008093a
00089d5f
00093184
0009c5a9
000a59ce
000aedf3
000b8218
000c163d
000caa62
000d3e87
000dd2ac
000e66d1
000efaf6
000f8f1b
00002340
0000b765
00014b8a
0001dfaf
000273d4
000307f9
0003981e
00042c43
0004c068
0005548d
0005e8b2
00067cd7
000710fc
0007a521
00083946
0008cd6b
00096190
0009f5b5
000a89da
000b1dff
000bb224
000c4649
000cda6e
000d6e93
000e02b8
000e96dd
000f2b02
000fbf27
0000534c
0000e771
00017b96
00020fbb
0002a3e0
00033405
0003c82a
00045c4f
0004f074
00058499
000618be
0006ace3
00074108
0007d52d
00086952
0008fd77
0009919c
000a25c1
000ab9e6
000b4e0b
000be230
000c7655
000d0a7a
000d9e9f
000e32c4
000ec6e9
000f5b0e
000fef33
00008358
0001177d
0001aba2
00023fc7
0002d3ec
00036411
0003f836
00048c5b
00052080
0005b4a5
000648ca
0006dcef
00077114
00080539
0008995e
00092d83
0009c1a8
000a55cd
000ae9f2
000b7e17
000c123c
000ca661
000d3a86
000dceab
000e62d0
000ef6f5
000f8b1a
00001f3f
0000b364
00014789
0001dbae
00026fd3
000303f8
0003941d
00042842
0004bc67
0005508c
0005e4b1
000678d6
00070cfb
0007a120
00083545
0008c96a
00095d8f
0009f1b4
000a85d9
000b19fe
000bae23
000c4248
000cd66d
000d6a92
000dfeb7
000e92dc
000f2701
000fbb26
00004f4b
0000e370
00017795
00020bba
00029fdf
00033004
0003c429
0004584e
0004ec73
00058098
000614bd
0006a8e2
00073d07
0007d12c
00086551
0008f976
00098d9b
000a21c0
000ab5e5
000b4a0a
000bde2f
000c7254
000d0679
000d9a9e
000e2ec3
000ec2e8
000f570d
000feb32
00007f57
0001137c
0001a7a1
00023bc6
0002cfeb
00036010
0003f435
0004885a
00051c7f
0005b0a4
000644c9
0006d8ee
00076d13
00080138
0008955d
00092982
0009bda7
000a51cc
000ae5f1
000b7a16
000c0e3b
000ca260
000d3685
000dcaaa
000e5ecf
000ef2f4
000f8719
00001b3e
0000af63
00014388
0001d7ad
00026bd2
0002fff7
0003901c
00042441
0004b866
00054c8b
0005e0b0
000674d5
000708fa
00079d1f
00083144
0008c569
0009598e
0009edb3
000a81d8
000b15fd
000baa22
000c3e47
000cd26c
000d6691
000dfab6
000e8edb
000f2300
000fb725
00004b4a
0000df6f
00017394
000207b9
00029bde
00032c03
0003c028
0004544d
0004e872
00057c97
000610bc
0006a4e1
00073906
0007cd2b
00086150
0008f575
0009899a
000a1dbf
000ab1e4
000b4609
000bda2e
000c6e53
000d0278
000d969d
000e2ac2
000ebee7
000f530c
000fe731
00007b56
00010f7b
0001a3a0
000237c5
0002cbea
00035c0f
0003f034
00048459
0005187e
0005aca3
000640c8
0006d4ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
000c0a3a
000c9e5f
000d3284
000dc6a9
000e5ace
000eeef3
000f8318
0000173d
0000ab62
00013f87
0001d3ac
000267d1
0002fbf6
00038c1b
00042040
0004b465
0005488a
0005dcaf
000670d4
000704f9
0007991e
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
000c3a46
000cce6b
000d6290
000df6b5
000e8ada
000f1eff
000fb324
00004749
0000db6e
00016f93
000203b8
000297dd
00032802
0003bc27
0004504c
0004e471
00057896
00060cbb
0006a0e0
00073505
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
000c6a52
000cfe77
000d929c
000e26c1
000ebae6
000f4f0b
000fe330
00007755
00010b7a
00019f9f
000233c4
0002c7e9
0003580e
0003ec33
00048058
0005147d
0005a8a2
00063cc7
0006d0ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
000c0639
000c9a5e
000d2e83
000dc2a8
000e56cd
000eeaf2
000f7f17
0000133c
0000a761
00013b86
0001cfab
000263d0
0002f7f5
0003881a
00041c3f
0004b064
00054489
0005d8ae
00066cd3
000700f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
000c3645
000cca6a
000d5e8f
000df2b4
000e86d9
000f1afe
000faf23
00004348
0000d76d
00016b92
0001ffb7
000293dc
00032401
0003b826
00044c4b
0004e070
00057495
000608ba
00069cdf
00073104
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
000c6651
000cfa76
000d8e9b
000e22c0
000eb6e5
000f4b0a
000fdf2f
00007354
00010779
00019b9e
00022fc3
0002c3e8
0003540d
0003e832
00047c57
0005107c
0005a4a1
000638c6
0006cceb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
000c0238
000c965d
000d2a82
000dbea7
000e52cc
000ee6f1
000f7b16
00000f3b
0000a360
00013785
0001cbaa
00025fcf
0002f3f4
00038419
0004183e
0004ac63
00054088
0005d4ad
000668d2
0006fcf7
0007911c
00082541
0008b966
00094d8b
0009e1b0
000a75d5
000b09fa
000b9e1f
000c3244
000cc669
000d5a8e
000deeb3
000e82d8
000f16fd
000fab22
00003f47
0000d36c
00016791
0001fbb6
00028fdb
00032000
0003b425
0004484a
0004dc6f
00057094
000604b9
000698de
00072d03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
000c6250
000cf675
000d8a9a
000e1ebf
000eb2e4
000f4709
000fdb2e
00006f53
00010378
0001979d
00022bc2
0002bfe7
0003500c
0003e431
00047856
00050c7b
0005a0a0
000634c5
0006c8ea
00075d0f
0007f134
00088559
0009197e
0009ada3
000a41c8
000ad5ed
000b6a12
000bfe37
000c925c
000d2681
000dbaa6
000e4ecb
000ee2f0
000f7715
00000b3a
00009f5f
00013384
0001c7a9
00025bce
0002eff3
00038018
0004143d
0004a862
00053c87
0005d0ac
000664d1
0006f8f6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
000c2e43
000cc268
000d568d
000deab2
000e7ed7
000f12fc
000fa721
00003b46
0000cf6b
00016390
0001f7b5
00028bda
00031fff
0003b024
00044449
0004d86e
00056c93
000600b8
000694dd
00072902
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
000c5e4f
000cf274
000d8699
000e1abe
000eaee3
000f4308
000fd72d
00006b52
0000ff77
0001939c
000227c1
0002bbe6
00034c0b
0003e030
00047455
0005087a
00059c9f
000630c4
0006c4e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
000bfa36
000c8e5b
000d2280
000db6a5
000e4aca
000edeef
000f7314
00000739
00009b5e
00012f83
0001c3a8
000257cd
0002ebf2
00037c17
0004103c
0004a461
00053886
0005ccab
000660d0
0006f4f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
000c2a42
000cbe67
000d528c
000de6b1
000e7ad6
000f0efb
000fa320
00003745
0000cb6a
00015f8f
0001f3b4
000287d9
00031bfe
0003ac23
00044048
0004d46d
00056892
0005fcb7
000690dc
00072501
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
000c5a4e
000cee73
000d8298
000e16bd
000eaae2
000f3f07
000fd32c
00006751
0000fb76
00018f9b
000223c0
0002b7e5
0003480a
0003dc2f
00047054
00050479
0005989e
00062cc3
0006c0e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
000bf635
000c8a5a
000d1e7f
000db2a4
000e46c9
000edaee
000f6f13
00000338
0000975d
00012b82
0001bfa7
000253cc
0002e7f1
00037816
00040c3b
0004a060
00053485
0005c8aa
00065ccf
0006f0f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
000c2641
000cba66
000d4e8b
000de2b0
000e76d5
000f0afa
000f9f1f
00003344
0000c769
00615b8e
0061efb3
006283d8
006317fd
0063a822
00643c47
0064d06c
00656491
0065f8b6
30668cdb
00532000
0053b425
0054484a
0054dc6f
00557094
000604b9
000698de
00072d03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
000c6250
000cf675
000d8a9a
000e1ebf
000eb2e4
000f4709
000fdb2e
00006f53
00010378
0001979d
00022bc2
0002bfe7
0003500c
0003e431
00047856
00050c7b
0055a0a0
005634c5
0056c8ea
00575d0f
0057f134
00588559
0059197e
0059ada3
005a41c8
000ad5ed
000b6a12
000bfe37
000c925c
000d2681
000dbaa6
000e4ecb
000ee2f0
000f7715
00000b3a
00009f5f
00013384
0001c7a9
00025bce
0002eff3
00038018
0004143d
0004a862
00053c87
0005d0ac
000664d1
0006f8f6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
000c2e43
000cc268
000d568d
000deab2
000e7ed7
000f12fc
000fa721
00603b46
0060cf6b
00616390
0061f7b5
00628bda
00631fff
0063b024
00644449
0064d86e
00656c93
000600b8
000694dd
00072902
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
000c5e4f
000cf274
000d8699
000e1abe
000eaee3
000f4308
000fd72d
00006b52
0000ff77
0001939c
000227c1
0002bbe6
00034c0b
0003e030
00047455
0005087a
00059c9f
000630c4
0006c4e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
000bfa36
000c8e5b
000d2280
000db6a5
000e4aca
000edeef
000f7314
00000739
00009b5e
00012f83
0001c3a8
000257cd
0002ebf2
00037c17
0004103c
0004a461
00053886
0005ccab
000660d0
0006f4f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
000c2a42
000cbe67
000d528c
000de6b1
000e7ad6
000f0efb
000fa320
00003745
0000cb6a
00015f8f
0001f3b4
000287d9
00031bfe
0003ac23
00044048
0004d46d
00056892
0005fcb7
000690dc
00072501
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
000c5a4e
000cee73
000d8298
000e16bd
000eaae2
000f3f07
000fd32c
00006751
0000fb76
00018f9b
000223c0
0002b7e5
0003480a
0003dc2f
00047054
00050479
0005989e
00062cc3
0006c0e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
000bf635
000c8a5a
000d1e7f
000db2a4
000e46c9
000edaee
000f6f13
00000338
0000975d
00012b82
0001bfa7
000253cc
0002e7f1
00037816
00040c3b
0004a060
00053485
0005c8aa
00065ccf
0006f0f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
000c2641
000cba66
000d4e8b
000de2b0
000e76d5
000f0afa
000f9f1f
00003344
0000c769
00015b8e
0001efb3
000283d8
000317fd
0003a822
00043c47
0004d06c
00056491
0005f8b6
00068cdb
00072100
0007b525
0008494a
0008dd6f
00097194
000a05b9
000a99de
000b2e03
000bc228
000c564d
000cea72
000d7e97
000e12bc
000ea6e1
000f3b06
000fcf2b
00006350
0000f775
00018b9a
00021fbf
0002b3e4
00034409
0003d82e
00046c53
00050078
0005949d
000628c2
0006bce7
0007510c
0007e531
00087956
00090d7b
0009a1a0
000a35c5
000ac9ea
000b5e0f
000bf234
000c8659
000d1a7e
000daea3
000e42c8
000ed6ed
000f6b12
000fff37
0000935c
00012781
0001bba6
00024fcb
0002e3f0
00037415
0004083a
00049c5f
00053084
0005c4a9
000658ce
0006ecf3
00078118
0008153d
0008a962
00093d87
0009d1ac
000a65d1
000af9f6
000b8e1b
000c2240
000cb665
000d4a8a
000ddeaf
000e72d4
000f06f9
000f9b1e
00002f43
0000c368
0001578d
0001ebb2
00027fd7
000313fc
0003a421
00043846
0004cc6b
00056090
0005f4b5
000688da
00071cff
0007b124
00084549
0008d96e
00096d93
000a01b8
000a95dd
000b2a02
000bbe27
000c524c
000ce671
000d7a96
000e0ebb
000ea2e0
000f3705
000fcb2a
00005f4f
0000f374
00018799
00021bbe
0002afe3
00034008
0003d42d
00046852
0004fc77
0005909c
000624c1
0006b8e6
00074d0b
0007e130
00087555
0009097a
00099d9f
000a31c4
000ac5e9
000b5a0e
000bee33
000c8258
000d167d
000daaa2
000e3ec7
000ed2ec
000f6711
000ffb36
00008f5b
00012380
0001b7a5
00024bca
0002dfef
00037014
00040439
0004985e
00052c83
0005c0a8
000654cd
0006e8f2
00077d17
0008113c
0008a561
00093986
0009cdab
000a61d0
000af5f5
000b8a1a
000c1e3f
000cb264
000d4689
000ddaae
000e6ed3
000f02f8
000f971d
00002b42
0000bf67
0001538c
0001e7b1
00027bd6
00030ffb
0003a020
00043445
0004c86a
00055c8f
0005f0b4
000684d9
000718fe
0007ad23
00084148
0008d56d
00096992
0009fdb7
000a91dc
000b2601
000bba26
000c4e4b
000ce270
000d7695
000e0aba
000e9edf
000f3304
000fc729
00005b4e
0000ef73
00018398
000217bd
0002abe2
00033c07
0003d02c
00046451
0004f876
00058c9b
000620c0
0006b4e5
0007490a
0007dd2f
00087154
00090579
0009999e
000a2dc3
000ac1e8
000b560d
000bea32
000c7e57
000d127c
000da6a1
000e3ac6
000eceeb
000f6310
000ff735
00008b5a
00011f7f
0001b3a4
000247c9
0002dbee
00036c13
00040038
0004945d
00052882
0005bca7
000650cc
0006e4f1
00077916
00080d3b
0008a160
00093585
0009c9aa
000a5dcf
000af1f4
000b8619
000c1a3e
000cae63
000d4288
000dd6ad
000e6ad2
000efef7
000f931c
00002741
0000bb66
00014f8b
0001e3b0
000277d5
00030bfa
00039c1f
00043044
0004c469
0005588e
0005ecb3
000680d8
000714fd
0007a922
00083d47
0008d16c
00096591
0009f9b6
000a8ddb
000b2200
000bb625
000c4a4a
000cde6f
000d7294
000e06b9
000e9ade
000f2f03
000fc328
0000574d
0000eb72
00017f97
000213bc
0002a7e1
00033806
0003cc2b
00046050
0004f475
0005889a
00061cbf
0006b0e4
00074509
0007d92e
00086d53
00090178
0009959d
000a29c2
000abde7
000b520c
000be631
000c7a56
000d0e7b
000da2a0
000e36c5
000ecaea
000f5f0f
000ff334
00008759
00011b7e
0001afa3
000243c8
0002d7ed
00036812
0003fc37
0004905c
00052481
0005b8a6
00064ccb
0006e0f0
00077515
0008093a
00089d5f
00093184
0009c5a9
000a59ce
000aedf3
000b8218
000c163d
000caa62
000d3e87
000dd2ac
000e66d1
000efaf6
000f8f1b
00002340
0000b765
00014b8a
0001dfaf
000273d4
000307f9
0003981e
00042c43
0004c068
0005548d
0005e8b2
00067cd7
000710fc
0007a521
00083946
0008cd6b
00096190
0009f5b5
000a89da
000b1dff
000bb224
000c4649
000cda6e
000d6e93
000e02b8
000e96dd
000f2b02
000fbf27
0000534c
0000e771
00017b96
00020fbb
0002a3e0
00033405
0003c82a
00045c4f
0004f074
00058499
000618be
0006ace3
00074108
0007d52d
00086952
0008fd77
0009919c
000a25c1
000ab9e6
000b4e0b
000be230
000c7655
000d0a7a
000d9e9f
000e32c4
000ec6e9
000f5b0e
000fef33
00008358
0001177d
0001aba2
00023fc7
0002d3ec
00036411
0003f836
00048c5b
00052080
0005b4a5
000648ca
0006dcef
00077114
00080539
0008995e
00092d83
0009c1a8
000a55cd
000ae9f2
000b7e17
000c123c
000ca661
000d3a86
000dceab
000e62d0
000ef6f5
000f8b1a
00001f3f
0000b364
00014789
0001dbae
00026fd3
000303f8
0003941d
00042842
0004bc67
0005508c
0005e4b1
000678d6
00070cfb
0007a120
00083545
0008c96a
00095d8f
0009f1b4
000a85d9
000b19fe
000bae23
000c4248
000cd66d
000d6a92
000dfeb7
000e92dc
000f2701
000fbb26
00004f4b
0000e370
00017795
00020bba
00029fdf
00033004
0003c429
0004584e
0004ec73
00058098
000614bd
0006a8e2
00073d07
0007d12c
00086551
0008f976
00098d9b
000a21c0
000ab5e5
000b4a0a
000bde2f
000c7254
000d0679
000d9a9e
000e2ec3
000ec2e8
000f570d
000feb32
00007f57
0001137c
0001a7a1
00023bc6
0002cfeb
00036010
0003f435
0004885a
00051c7f
0005b0a4
000644c9
0006d8ee
00076d13
00080138
0008955d
00092982
0009bda7
000a51cc
000ae5f1
000b7a16
000c0e3b
000ca260
000d3685
000dcaaa
000e5ecf
000ef2f4
000f8719
00001b3e
0000af63
00014388
0001d7ad
00026bd2
0002fff7
0003901c
00042441
0004b866
00054c8b
0005e0b0
000674d5
000708fa
00079d1f
00083144
0008c569
0009598e
0009edb3
000a81d8
000b15fd
000baa22
000c3e47
000cd26c
000d6691
000dfab6
000e8edb
000f2300
000fb725
00004b4a
0000df6f
00017394
000207b9
00029bde
00032c03
0003c028
0004544d
0004e872
00057c97
000610bc
0006a4e1
00073906
0007cd2b
00086150
0008f575
0009899a
000a1dbf
000ab1e4
000b4609
000bda2e
000c6e53
000d0278
000d969d
000e2ac2
000ebee7
000f530c
000fe731
00007b56
00010f7b
0001a3a0
000237c5
0002cbea
00035c0f
0003f034
00048459
0005187e
0005aca3
000640c8
0006d4ed
00076912
0007fd37
0008915c
00092581
0009b9a6
000a4dcb
000ae1f0
000b7615
000c0a3a
000c9e5f
000d3284
000dc6a9
000e5ace
000eeef3
000f8318
0000173d
0000ab62
00013f87
0001d3ac
000267d1
0002fbf6
00038c1b
00042040
0004b465
0005488a
0005dcaf
000670d4
000704f9
0007991e
00082d43
0008c168
0009558d
0009e9b2
000a7dd7
000b11fc
000ba621
000c3a46
000cce6b
000d6290
000df6b5
000e8ada
000f1eff
000fb324
00004749
0000db6e
00016f93
000203b8
000297dd
00032802
0003bc27
0004504c
0004e471
00057896
00060cbb
0006a0e0
00073505
0007c92a
00085d4f
0008f174
00098599
000a19be
000aade3
000b4208
000bd62d
000c6a52
000cfe77
000d929c
000e26c1
000ebae6
000f4f0b
000fe330
00007755
00010b7a
00019f9f
000233c4
0002c7e9
0003580e
0003ec33
00048058
0005147d
0005a8a2
00063cc7
0006d0ec
00076511
0007f936
00088d5b
00092180
0009b5a5
000a49ca
000addef
000b7214
000c0639
000c9a5e
000d2e83
000dc2a8
000e56cd
000eeaf2
000f7f17
0000133c
0000a761
00013b86
0001cfab
000263d0
0002f7f5
0003881a
00041c3f
0004b064
00054489
0005d8ae
00066cd3
000700f8
0007951d
00082942
0008bd67
0009518c
0009e5b1
000a79d6
000b0dfb
000ba220
000c3645
000cca6a
000d5e8f
000df2b4
000e86d9
000f1afe
000faf23
00004348
0000d76d
00016b92
0001ffb7
000293dc
00032401
0003b826
00044c4b
0004e070
00057495
000608ba
00069cdf
00073104
0007c529
0008594e
0008ed73
00098198
000a15bd
000aa9e2
000b3e07
000bd22c
000c6651
000cfa76
000d8e9b
000e22c0
000eb6e5
000f4b0a
000fdf2f
00007354
00010779
00019b9e
00022fc3
0002c3e8
0003540d
0003e832
00047c57
0005107c
0005a4a1
000638c6
0006cceb
00076110
0007f535
0008895a
00091d7f
0009b1a4
000a45c9
000ad9ee
000b6e13
000c0238
000c965d
000d2a82
000dbea7
000e52cc
000ee6f1
000f7b16
00000f3b
0000a360
00013785
0001cbaa
00025fcf
0002f3f4
00038419
0004183e
0004ac63
00054088
0005d4ad
000668d2
0006fcf7
0007911c
00082541
0008b966
00094d8b
0009e1b0
000a75d5
000b09fa
000b9e1f
000c3244
000cc669
000d5a8e
000deeb3
000e82d8
000f16fd
000fab22
00003f47
0000d36c
00016791
0001fbb6
00028fdb
00032000
0003b425
0004484a
0004dc6f
00057094
000604b9
000698de
00072d03
0007c128
0008554d
0008e972
00097d97
000a11bc
000aa5e1
000b3a06
000bce2b
000c6250
000cf675
000d8a9a
000e1ebf
000eb2e4
000f4709
000fdb2e
00006f53
00010378
0001979d
00022bc2
0002bfe7
0003500c
0003e431
00047856
00050c7b
0005a0a0
000634c5
0006c8ea
00075d0f
0007f134
00088559
0009197e
0009ada3
000a41c8
000ad5ed
000b6a12
000bfe37
000c925c
000d2681
000dbaa6
000e4ecb
000ee2f0
000f7715
00000b3a
00009f5f
00013384
0001c7a9
00025bce
0002eff3
00038018
0004143d
0004a862
00053c87
0005d0ac
000664d1
0006f8f6
00078d1b
00082140
0008b565
0009498a
0009ddaf
000a71d4
000b05f9
000b9a1e
000c2e43
000cc268
000d568d
000deab2
000e7ed7
000f12fc
000fa721
00003b46
0000cf6b
00016390
0001f7b5
00028bda
00031fff
0003b024
00044449
0004d86e
00056c93
000600b8
000694dd
00072902
0007bd27
0008514c
0008e571
00097996
000a0dbb
000aa1e0
000b3605
000bca2a
000c5e4f
000cf274
000d8699
000e1abe
000eaee3
000f4308
000fd72d
00006b52
0000ff77
0001939c
000227c1
0002bbe6
00034c0b
0003e030
00047455
0005087a
00059c9f
000630c4
0006c4e9
0007590e
0007ed33
00088158
0009157d
0009a9a2
000a3dc7
000ad1ec
000b6611
000bfa36
000c8e5b
000d2280
000db6a5
000e4aca
000edeef
000f7314
00000739
00009b5e
00012f83
0001c3a8
000257cd
0002ebf2
00037c17
0004103c
0004a461
00053886
0005ccab
000660d0
0006f4f5
0007891a
00081d3f
0008b164
00094589
0009d9ae
000a6dd3
000b01f8
000b961d
000c2a42
000cbe67
000d528c
000de6b1
000e7ad6
000f0efb
000fa320
00003745
0000cb6a
00015f8f
0001f3b4
000287d9
00031bfe
0003ac23
00044048
0004d46d
00056892
0005fcb7
000690dc
00072501
0007b926
00084d4b
0008e170
00097595
000a09ba
000a9ddf
000b3204
000bc629
000c5a4e
000cee73
000d8298
000e16bd
000eaae2
000f3f07
000fd32c
00006751
0000fb76
00018f9b
000223c0
0002b7e5
0003480a
0003dc2f
00047054
00050479
0005989e
00062cc3
0006c0e8
0007550d
0007e932
00087d57
0009117c
0009a5a1
000a39c6
000acdeb
000b6210
000bf635
000c8a5a
000d1e7f
000db2a4
000e46c9
000edaee
000f6f13
00000338
0000975d
00012b82
0001bfa7
000253cc
0002e7f1
00037816
00040c3b
0004a060
00053485
0005c8aa
00065ccf
0006f0f4
00078519
0008193e
0008ad63
00094188
0009d5ad
000a69d2
000afdf7
000b921c
000c2641
000cba66
000d4e8b
000de2b0
000e76d5
000f0afa
000f9f1f
00003344
0000c769
00615b8e
0061efb3
006283d8
006317fd
0063a822
00643c47
0064d06c
00656491
0065f8b6
30668cdb
