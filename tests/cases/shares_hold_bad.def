# placed core with six hold buffers and twenty SLVT buffers among forty inverters
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;

COMPONENTS 66 ;
- _00000_ INVx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- _00001_ INVx2_ASAP7_75t_R + PLACED ( 1200 1080 ) N ;
- _00002_ INVx2_ASAP7_75t_R + PLACED ( 1400 1080 ) N ;
- _00003_ INVx2_ASAP7_75t_R + PLACED ( 1600 1080 ) N ;
- _00004_ INVx2_ASAP7_75t_R + PLACED ( 1800 1080 ) N ;
- _00005_ INVx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- _00006_ INVx2_ASAP7_75t_R + PLACED ( 2200 1080 ) N ;
- _00007_ INVx2_ASAP7_75t_R + PLACED ( 2400 1080 ) N ;
- _00008_ INVx2_ASAP7_75t_R + PLACED ( 2600 1080 ) N ;
- _00009_ INVx2_ASAP7_75t_R + PLACED ( 2800 1080 ) N ;
- _00010_ INVx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- _00011_ INVx2_ASAP7_75t_R + PLACED ( 3200 1080 ) N ;
- _00012_ INVx2_ASAP7_75t_R + PLACED ( 3400 1080 ) N ;
- _00013_ INVx2_ASAP7_75t_R + PLACED ( 3600 1080 ) N ;
- _00014_ INVx2_ASAP7_75t_R + PLACED ( 3800 1080 ) N ;
- _00015_ INVx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- _00016_ INVx2_ASAP7_75t_R + PLACED ( 4200 1080 ) N ;
- _00017_ INVx2_ASAP7_75t_R + PLACED ( 4400 1080 ) N ;
- _00018_ INVx2_ASAP7_75t_R + PLACED ( 4600 1080 ) N ;
- _00019_ INVx2_ASAP7_75t_R + PLACED ( 4800 1080 ) N ;
- _00020_ INVx2_ASAP7_75t_R + PLACED ( 1000 1350 ) N ;
- _00021_ INVx2_ASAP7_75t_R + PLACED ( 1200 1350 ) N ;
- _00022_ INVx2_ASAP7_75t_R + PLACED ( 1400 1350 ) N ;
- _00023_ INVx2_ASAP7_75t_R + PLACED ( 1600 1350 ) N ;
- _00024_ INVx2_ASAP7_75t_R + PLACED ( 1800 1350 ) N ;
- _00025_ INVx2_ASAP7_75t_R + PLACED ( 2000 1350 ) N ;
- _00026_ INVx2_ASAP7_75t_R + PLACED ( 2200 1350 ) N ;
- _00027_ INVx2_ASAP7_75t_R + PLACED ( 2400 1350 ) N ;
- _00028_ INVx2_ASAP7_75t_R + PLACED ( 2600 1350 ) N ;
- _00029_ INVx2_ASAP7_75t_R + PLACED ( 2800 1350 ) N ;
- _00030_ INVx2_ASAP7_75t_R + PLACED ( 3000 1350 ) N ;
- _00031_ INVx2_ASAP7_75t_R + PLACED ( 3200 1350 ) N ;
- _00032_ INVx2_ASAP7_75t_R + PLACED ( 3400 1350 ) N ;
- _00033_ INVx2_ASAP7_75t_R + PLACED ( 3600 1350 ) N ;
- _00034_ INVx2_ASAP7_75t_R + PLACED ( 3800 1350 ) N ;
- _00035_ INVx2_ASAP7_75t_R + PLACED ( 4000 1350 ) N ;
- _00036_ INVx2_ASAP7_75t_R + PLACED ( 4200 1350 ) N ;
- _00037_ INVx2_ASAP7_75t_R + PLACED ( 4400 1350 ) N ;
- _00038_ INVx2_ASAP7_75t_R + PLACED ( 4600 1350 ) N ;
- _00039_ INVx2_ASAP7_75t_R + PLACED ( 4800 1350 ) N ;
- hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
- hold2 HB1xp67_ASAP7_75t_R + PLACED ( 1300 2160 ) N ;
- hold3 HB1xp67_ASAP7_75t_R + PLACED ( 1600 2160 ) N ;
- hold4 HB1xp67_ASAP7_75t_R + PLACED ( 1900 2160 ) N ;
- hold5 HB1xp67_ASAP7_75t_R + PLACED ( 2200 2160 ) N ;
- hold6 HB1xp67_ASAP7_75t_R + PLACED ( 2500 2160 ) N ;
- _00100_ BUFx2_ASAP7_75t_SL + PLACED ( 1000 2700 ) N ;
- _00101_ BUFx2_ASAP7_75t_SL + PLACED ( 1400 2700 ) N ;
- _00102_ BUFx2_ASAP7_75t_SL + PLACED ( 1800 2700 ) N ;
- _00103_ BUFx2_ASAP7_75t_SL + PLACED ( 2200 2700 ) N ;
- _00104_ BUFx2_ASAP7_75t_SL + PLACED ( 2600 2700 ) N ;
- _00105_ BUFx2_ASAP7_75t_SL + PLACED ( 3000 2700 ) N ;
- _00106_ BUFx2_ASAP7_75t_SL + PLACED ( 3400 2700 ) N ;
- _00107_ BUFx2_ASAP7_75t_SL + PLACED ( 3800 2700 ) N ;
- _00108_ BUFx2_ASAP7_75t_SL + PLACED ( 4200 2700 ) N ;
- _00109_ BUFx2_ASAP7_75t_SL + PLACED ( 4600 2700 ) N ;
- _00110_ BUFx2_ASAP7_75t_SL + PLACED ( 1000 2970 ) N ;
- _00111_ BUFx2_ASAP7_75t_SL + PLACED ( 1400 2970 ) N ;
- _00112_ BUFx2_ASAP7_75t_SL + PLACED ( 1800 2970 ) N ;
- _00113_ BUFx2_ASAP7_75t_SL + PLACED ( 2200 2970 ) N ;
- _00114_ BUFx2_ASAP7_75t_SL + PLACED ( 2600 2970 ) N ;
- _00115_ BUFx2_ASAP7_75t_SL + PLACED ( 3000 2970 ) N ;
- _00116_ BUFx2_ASAP7_75t_SL + PLACED ( 3400 2970 ) N ;
- _00117_ BUFx2_ASAP7_75t_SL + PLACED ( 3800 2970 ) N ;
- _00118_ BUFx2_ASAP7_75t_SL + PLACED ( 4200 2970 ) N ;
- _00119_ BUFx2_ASAP7_75t_SL + PLACED ( 4600 2970 ) N ;
END COMPONENTS

END DESIGN
